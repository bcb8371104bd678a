/^  PIN host_ready$/,/^  END host_ready$/s/LAYER Metal3 ;/LAYER TopMetal2 ;/
