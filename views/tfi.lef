# written by flow/scripts/views.tcl (write_abstract_lef) from the final layout
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tfi
  FOREIGN tfi 0 0 ;
  CLASS BLOCK ;
  SIZE 1533.6 BY 2294.46 ;
  PIN ch_block_start[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 610.58 1533.6 610.78 ;
    END
  END ch_block_start[0]
  PIN ch_block_start[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 860.48 1533.6 860.68 ;
    END
  END ch_block_start[1]
  PIN ch_block_start[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 589.58 1533.6 589.78 ;
    END
  END ch_block_start[2]
  PIN ch_block_start[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 776.48 1533.6 776.68 ;
    END
  END ch_block_start[3]
  PIN ch_gate[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 566.48 1533.6 566.68 ;
    END
  END ch_gate[0]
  PIN ch_gate[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 841.58 1533.6 841.78 ;
    END
  END ch_gate[1]
  PIN ch_gate[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 581.18 1533.6 581.38 ;
    END
  END ch_gate[2]
  PIN ch_gate[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 786.98 1533.6 787.18 ;
    END
  END ch_gate[3]
  PIN ch_symbol[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 618.98 1533.6 619.18 ;
    END
  END ch_symbol[0]
  PIN ch_symbol[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 978.08 1533.6 978.28 ;
    END
  END ch_symbol[10]
  PIN ch_symbol[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 1034.78 1533.6 1034.98 ;
    END
  END ch_symbol[11]
  PIN ch_symbol[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 967.58 1533.6 967.78 ;
    END
  END ch_symbol[12]
  PIN ch_symbol[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 1036.88 1533.6 1037.08 ;
    END
  END ch_symbol[13]
  PIN ch_symbol[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 1015.88 1533.6 1016.08 ;
    END
  END ch_symbol[14]
  PIN ch_symbol[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 1038.98 1533.6 1039.18 ;
    END
  END ch_symbol[15]
  PIN ch_symbol[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 528.68 1533.6 528.88 ;
    END
  END ch_symbol[16]
  PIN ch_symbol[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 530.78 1533.6 530.98 ;
    END
  END ch_symbol[17]
  PIN ch_symbol[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 537.08 1533.6 537.28 ;
    END
  END ch_symbol[18]
  PIN ch_symbol[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 539.18 1533.6 539.38 ;
    END
  END ch_symbol[19]
  PIN ch_symbol[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 576.98 1533.6 577.18 ;
    END
  END ch_symbol[1]
  PIN ch_symbol[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 555.98 1533.6 556.18 ;
    END
  END ch_symbol[20]
  PIN ch_symbol[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 545.48 1533.6 545.68 ;
    END
  END ch_symbol[21]
  PIN ch_symbol[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 562.28 1533.6 562.48 ;
    END
  END ch_symbol[22]
  PIN ch_symbol[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 558.08 1533.6 558.28 ;
    END
  END ch_symbol[23]
  PIN ch_symbol[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 730.28 1533.6 730.48 ;
    END
  END ch_symbol[24]
  PIN ch_symbol[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 736.58 1533.6 736.78 ;
    END
  END ch_symbol[25]
  PIN ch_symbol[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 803.78 1533.6 803.98 ;
    END
  END ch_symbol[26]
  PIN ch_symbol[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 753.38 1533.6 753.58 ;
    END
  END ch_symbol[27]
  PIN ch_symbol[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 763.88 1533.6 764.08 ;
    END
  END ch_symbol[28]
  PIN ch_symbol[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 732.38 1533.6 732.58 ;
    END
  END ch_symbol[29]
  PIN ch_symbol[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 650.48 1533.6 650.68 ;
    END
  END ch_symbol[2]
  PIN ch_symbol[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 755.48 1533.6 755.68 ;
    END
  END ch_symbol[30]
  PIN ch_symbol[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 793.28 1533.6 793.48 ;
    END
  END ch_symbol[31]
  PIN ch_symbol[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 568.58 1533.6 568.78 ;
    END
  END ch_symbol[3]
  PIN ch_symbol[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 587.48 1533.6 587.68 ;
    END
  END ch_symbol[4]
  PIN ch_symbol[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 585.38 1533.6 585.58 ;
    END
  END ch_symbol[5]
  PIN ch_symbol[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 591.68 1533.6 591.88 ;
    END
  END ch_symbol[6]
  PIN ch_symbol[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 648.38 1533.6 648.58 ;
    END
  END ch_symbol[7]
  PIN ch_symbol[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 1022.18 1533.6 1022.38 ;
    END
  END ch_symbol[8]
  PIN ch_symbol[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 1024.28 1533.6 1024.48 ;
    END
  END ch_symbol[9]
  PIN ch_track_start[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 629.48 1533.6 629.68 ;
    END
  END ch_track_start[0]
  PIN ch_track_start[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 866.78 1533.6 866.98 ;
    END
  END ch_track_start[1]
  PIN ch_track_start[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 631.58 1533.6 631.78 ;
    END
  END ch_track_start[2]
  PIN ch_track_start[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 770.18 1533.6 770.38 ;
    END
  END ch_track_start[3]
  PIN ch_valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 532.88 1533.6 533.08 ;
    END
  END ch_valid[0]
  PIN ch_valid[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 868.88 1533.6 869.08 ;
    END
  END ch_valid[1]
  PIN ch_valid[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 612.68 1533.6 612.88 ;
    END
  END ch_valid[2]
  PIN ch_valid[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 765.98 1533.6 766.18 ;
    END
  END ch_valid[3]
  PIN clk_ch
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1532.88 140.18 1533.6 140.38 ;
    END
  END clk_ch
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1147.76 0.8 1147.96 ;
    END
  END clk_core
  PIN clk_host
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 146.48 0.72 146.68 ;
    END
  END clk_host
  PIN clk_reg
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  126.14 0 126.34 0.72 ;
    END
  END clk_reg
  PIN clk_test
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  164.54 0 164.74 0.72 ;
    END
  END clk_test
  PIN host_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 742.88 0.72 743.08 ;
    END
  END host_data[0]
  PIN host_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1217.48 0.72 1217.68 ;
    END
  END host_data[10]
  PIN host_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1230.08 0.72 1230.28 ;
    END
  END host_data[11]
  PIN host_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 450.98 0.72 451.18 ;
    END
  END host_data[12]
  PIN host_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1395.98 0.72 1396.18 ;
    END
  END host_data[13]
  PIN host_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 908.78 0.72 908.98 ;
    END
  END host_data[14]
  PIN host_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 469.88 0.72 470.08 ;
    END
  END host_data[15]
  PIN host_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1370.78 0.72 1370.98 ;
    END
  END host_data[16]
  PIN host_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1074.68 0.72 1074.88 ;
    END
  END host_data[17]
  PIN host_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 728.18 0.72 728.38 ;
    END
  END host_data[18]
  PIN host_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 967.58 0.72 967.78 ;
    END
  END host_data[19]
  PIN host_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1297.28 0.72 1297.48 ;
    END
  END host_data[1]
  PIN host_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 866.78 0.72 866.98 ;
    END
  END host_data[20]
  PIN host_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1110.38 0.72 1110.58 ;
    END
  END host_data[21]
  PIN host_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 734.48 0.72 734.68 ;
    END
  END host_data[22]
  PIN host_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1244.78 0.72 1244.98 ;
    END
  END host_data[23]
  PIN host_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1387.58 0.72 1387.78 ;
    END
  END host_data[24]
  PIN host_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1374.98 0.72 1375.18 ;
    END
  END host_data[25]
  PIN host_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1020.08 0.72 1020.28 ;
    END
  END host_data[26]
  PIN host_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 755.48 0.72 755.68 ;
    END
  END host_data[27]
  PIN host_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 896.18 0.72 896.38 ;
    END
  END host_data[28]
  PIN host_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 891.98 0.72 892.18 ;
    END
  END host_data[29]
  PIN host_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1196.48 0.72 1196.68 ;
    END
  END host_data[2]
  PIN host_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 721.88 0.72 722.08 ;
    END
  END host_data[30]
  PIN host_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1127.18 0.72 1127.38 ;
    END
  END host_data[31]
  PIN host_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 837.38 0.72 837.58 ;
    END
  END host_data[32]
  PIN host_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 457.28 0.72 457.48 ;
    END
  END host_data[33]
  PIN host_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 595.88 0.72 596.08 ;
    END
  END host_data[34]
  PIN host_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1133.48 0.72 1133.68 ;
    END
  END host_data[35]
  PIN host_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1366.58 0.72 1366.78 ;
    END
  END host_data[36]
  PIN host_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 952.88 0.72 953.08 ;
    END
  END host_data[37]
  PIN host_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 513.98 0.72 514.18 ;
    END
  END host_data[38]
  PIN host_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1404.38 0.72 1404.58 ;
    END
  END host_data[39]
  PIN host_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 772.28 0.72 772.48 ;
    END
  END host_data[3]
  PIN host_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 938.18 0.72 938.38 ;
    END
  END host_data[40]
  PIN host_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1036.88 0.72 1037.08 ;
    END
  END host_data[41]
  PIN host_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 562.28 0.72 562.48 ;
    END
  END host_data[42]
  PIN host_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1393.88 0.72 1394.08 ;
    END
  END host_data[43]
  PIN host_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 465.68 0.72 465.88 ;
    END
  END host_data[44]
  PIN host_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 919.28 0.72 919.48 ;
    END
  END host_data[45]
  PIN host_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 980.18 0.72 980.38 ;
    END
  END host_data[46]
  PIN host_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1269.98 0.72 1270.18 ;
    END
  END host_data[47]
  PIN host_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1047.38 0.72 1047.58 ;
    END
  END host_data[48]
  PIN host_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1087.28 0.72 1087.48 ;
    END
  END host_data[49]
  PIN host_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1351.88 0.72 1352.08 ;
    END
  END host_data[4]
  PIN host_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 864.68 0.72 864.88 ;
    END
  END host_data[50]
  PIN host_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 847.88 0.72 848.08 ;
    END
  END host_data[51]
  PIN host_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 629.48 0.72 629.68 ;
    END
  END host_data[52]
  PIN host_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1007.48 0.72 1007.68 ;
    END
  END host_data[53]
  PIN host_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1152.38 0.72 1152.58 ;
    END
  END host_data[54]
  PIN host_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1421.18 0.72 1421.38 ;
    END
  END host_data[55]
  PIN host_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1148.18 0.72 1148.38 ;
    END
  END host_data[56]
  PIN host_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1385.48 0.72 1385.68 ;
    END
  END host_data[57]
  PIN host_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1204.88 0.72 1205.08 ;
    END
  END host_data[58]
  PIN host_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1114.58 0.72 1114.78 ;
    END
  END host_data[59]
  PIN host_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1030.58 0.72 1030.78 ;
    END
  END host_data[5]
  PIN host_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 448.88 0.72 449.08 ;
    END
  END host_data[60]
  PIN host_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1059.98 0.72 1060.18 ;
    END
  END host_data[61]
  PIN host_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1402.28 0.72 1402.48 ;
    END
  END host_data[62]
  PIN host_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1416.98 0.72 1417.18 ;
    END
  END host_data[63]
  PIN host_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 982.28 0.72 982.48 ;
    END
  END host_data[6]
  PIN host_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1318.28 0.72 1318.48 ;
    END
  END host_data[7]
  PIN host_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1175.48 0.72 1175.68 ;
    END
  END host_data[8]
  PIN host_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1188.08 0.72 1188.28 ;
    END
  END host_data[9]
  PIN host_done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 654.68 0.72 654.88 ;
    END
  END host_done
  PIN host_done_cut
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 642.08 0.72 642.28 ;
    END
  END host_done_cut
  PIN host_done_tag[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 637.88 0.72 638.08 ;
    END
  END host_done_tag[0]
  PIN host_done_tag[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 581.18 0.72 581.38 ;
    END
  END host_done_tag[1]
  PIN host_done_tag[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 677.78 0.72 677.98 ;
    END
  END host_done_tag[2]
  PIN host_done_tag[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 700.88 0.72 701.08 ;
    END
  END host_done_tag[3]
  PIN host_done_tag[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 719.78 0.72 719.98 ;
    END
  END host_done_tag[4]
  PIN host_done_tag[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 639.98 0.72 640.18 ;
    END
  END host_done_tag[5]
  PIN host_done_tag[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 665.18 0.72 665.38 ;
    END
  END host_done_tag[6]
  PIN host_done_tag[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 740.78 0.72 740.98 ;
    END
  END host_done_tag[7]
  PIN host_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 467.78 0.72 467.98 ;
    END
  END host_first
  PIN host_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 656.78 0.72 656.98 ;
    END
  END host_last
  PIN host_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 543.38 0.72 543.58 ;
    END
  END host_ready
  PIN host_tag[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 618.98 0.72 619.18 ;
    END
  END host_tag[0]
  PIN host_tag[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 478.28 0.72 478.48 ;
    END
  END host_tag[1]
  PIN host_tag[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 707.18 0.72 707.38 ;
    END
  END host_tag[2]
  PIN host_tag[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 673.58 0.72 673.78 ;
    END
  END host_tag[3]
  PIN host_tag[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 715.58 0.72 715.78 ;
    END
  END host_tag[4]
  PIN host_tag[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 644.18 0.72 644.38 ;
    END
  END host_tag[5]
  PIN host_tag[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 686.18 0.72 686.38 ;
    END
  END host_tag[6]
  PIN host_tag[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 736.58 0.72 736.78 ;
    END
  END host_tag[7]
  PIN host_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 484.58 0.72 484.78 ;
    END
  END host_valid
  PIN reg_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  174.14 0 174.34 0.72 ;
    END
  END reg_ack
  PIN reg_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  351.74 0 351.94 0.72 ;
    END
  END reg_addr[0]
  PIN reg_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  344.54 0 344.74 0.72 ;
    END
  END reg_addr[1]
  PIN reg_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  342.14 0 342.34 0.72 ;
    END
  END reg_addr[2]
  PIN reg_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  334.94 0 335.14 0.72 ;
    END
  END reg_addr[3]
  PIN reg_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  339.74 0 339.94 0.72 ;
    END
  END reg_addr[4]
  PIN reg_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  327.74 0 327.94 0.72 ;
    END
  END reg_addr[5]
  PIN reg_irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  315.74 0 315.94 0.72 ;
    END
  END reg_irq
  PIN reg_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  313.34 0 313.54 0.72 ;
    END
  END reg_rdata[0]
  PIN reg_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  310.94 0 311.14 0.72 ;
    END
  END reg_rdata[10]
  PIN reg_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  303.74 0 303.94 0.72 ;
    END
  END reg_rdata[11]
  PIN reg_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  301.34 0 301.54 0.72 ;
    END
  END reg_rdata[12]
  PIN reg_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  296.54 0 296.74 0.72 ;
    END
  END reg_rdata[13]
  PIN reg_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  294.14 0 294.34 0.72 ;
    END
  END reg_rdata[14]
  PIN reg_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  291.74 0 291.94 0.72 ;
    END
  END reg_rdata[15]
  PIN reg_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  298.94 0 299.14 0.72 ;
    END
  END reg_rdata[16]
  PIN reg_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  277.34 0 277.54 0.72 ;
    END
  END reg_rdata[17]
  PIN reg_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  282.14 0 282.34 0.72 ;
    END
  END reg_rdata[18]
  PIN reg_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  320.54 0 320.74 0.72 ;
    END
  END reg_rdata[19]
  PIN reg_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  289.34 0 289.54 0.72 ;
    END
  END reg_rdata[1]
  PIN reg_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  279.74 0 279.94 0.72 ;
    END
  END reg_rdata[20]
  PIN reg_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  284.54 0 284.74 0.72 ;
    END
  END reg_rdata[21]
  PIN reg_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  267.74 0 267.94 0.72 ;
    END
  END reg_rdata[22]
  PIN reg_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  265.34 0 265.54 0.72 ;
    END
  END reg_rdata[23]
  PIN reg_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  260.54 0 260.74 0.72 ;
    END
  END reg_rdata[24]
  PIN reg_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  250.94 0 251.14 0.72 ;
    END
  END reg_rdata[25]
  PIN reg_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  255.74 0 255.94 0.72 ;
    END
  END reg_rdata[26]
  PIN reg_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  234.14 0 234.34 0.72 ;
    END
  END reg_rdata[27]
  PIN reg_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  243.74 0 243.94 0.72 ;
    END
  END reg_rdata[28]
  PIN reg_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  241.34 0 241.54 0.72 ;
    END
  END reg_rdata[29]
  PIN reg_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  322.94 0 323.14 0.72 ;
    END
  END reg_rdata[2]
  PIN reg_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  236.54 0 236.74 0.72 ;
    END
  END reg_rdata[30]
  PIN reg_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  246.14 0 246.34 0.72 ;
    END
  END reg_rdata[31]
  PIN reg_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  274.94 0 275.14 0.72 ;
    END
  END reg_rdata[3]
  PIN reg_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  270.14 0 270.34 0.72 ;
    END
  END reg_rdata[4]
  PIN reg_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  262.94 0 263.14 0.72 ;
    END
  END reg_rdata[5]
  PIN reg_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  330.14 0 330.34 0.72 ;
    END
  END reg_rdata[6]
  PIN reg_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  332.54 0 332.74 0.72 ;
    END
  END reg_rdata[7]
  PIN reg_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  318.14 0 318.34 0.72 ;
    END
  END reg_rdata[8]
  PIN reg_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  349.34 0 349.54 0.72 ;
    END
  END reg_rdata[9]
  PIN reg_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  325.34 0 325.54 0.72 ;
    END
  END reg_req
  PIN reg_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  222.14 0 222.34 0.72 ;
    END
  END reg_wdata[0]
  PIN reg_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  219.74 0 219.94 0.72 ;
    END
  END reg_wdata[10]
  PIN reg_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  306.14 0 306.34 0.72 ;
    END
  END reg_wdata[11]
  PIN reg_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  214.94 0 215.14 0.72 ;
    END
  END reg_wdata[12]
  PIN reg_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  286.94 0 287.14 0.72 ;
    END
  END reg_wdata[13]
  PIN reg_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  210.14 0 210.34 0.72 ;
    END
  END reg_wdata[14]
  PIN reg_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  212.54 0 212.74 0.72 ;
    END
  END reg_wdata[15]
  PIN reg_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  205.34 0 205.54 0.72 ;
    END
  END reg_wdata[16]
  PIN reg_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  207.74 0 207.94 0.72 ;
    END
  END reg_wdata[17]
  PIN reg_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  195.74 0 195.94 0.72 ;
    END
  END reg_wdata[18]
  PIN reg_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  198.14 0 198.34 0.72 ;
    END
  END reg_wdata[19]
  PIN reg_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  193.34 0 193.54 0.72 ;
    END
  END reg_wdata[1]
  PIN reg_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  186.14 0 186.34 0.72 ;
    END
  END reg_wdata[20]
  PIN reg_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  183.74 0 183.94 0.72 ;
    END
  END reg_wdata[21]
  PIN reg_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  188.54 0 188.74 0.72 ;
    END
  END reg_wdata[22]
  PIN reg_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  178.94 0 179.14 0.72 ;
    END
  END reg_wdata[23]
  PIN reg_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  181.34 0 181.54 0.72 ;
    END
  END reg_wdata[24]
  PIN reg_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  128.54 0 128.74 0.72 ;
    END
  END reg_wdata[25]
  PIN reg_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  171.74 0 171.94 0.72 ;
    END
  END reg_wdata[26]
  PIN reg_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  138.14 0 138.34 0.72 ;
    END
  END reg_wdata[27]
  PIN reg_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  166.94 0 167.14 0.72 ;
    END
  END reg_wdata[28]
  PIN reg_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  142.94 0 143.14 0.72 ;
    END
  END reg_wdata[29]
  PIN reg_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  169.34 0 169.54 0.72 ;
    END
  END reg_wdata[2]
  PIN reg_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  130.94 0 131.14 0.72 ;
    END
  END reg_wdata[30]
  PIN reg_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  140.54 0 140.74 0.72 ;
    END
  END reg_wdata[31]
  PIN reg_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  159.74 0 159.94 0.72 ;
    END
  END reg_wdata[3]
  PIN reg_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  133.34 0 133.54 0.72 ;
    END
  END reg_wdata[4]
  PIN reg_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  157.34 0 157.54 0.72 ;
    END
  END reg_wdata[5]
  PIN reg_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  154.94 0 155.14 0.72 ;
    END
  END reg_wdata[6]
  PIN reg_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  152.54 0 152.74 0.72 ;
    END
  END reg_wdata[7]
  PIN reg_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  150.14 0 150.34 0.72 ;
    END
  END reg_wdata[8]
  PIN reg_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  147.74 0 147.94 0.72 ;
    END
  END reg_wdata[9]
  PIN reg_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  145.34 0 145.54 0.72 ;
    END
  END reg_write
  PIN rst_ch_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  258.14 0 258.34 0.72 ;
    END
  END rst_ch_n
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  337.34 0 337.54 0.72 ;
    END
  END rst_core_n
  PIN rst_host_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  308.54 0 308.74 0.72 ;
    END
  END rst_host_n
  PIN rst_reg_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  135.74 0 135.94 0.72 ;
    END
  END rst_reg_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  20.54 0 20.74 0.72 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  346.94 0 347.14 0.72 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  238.94 0 239.14 0.72 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  253.34 0 253.54 0.72 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  248.54 0 248.74 0.72 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  231.74 0 231.94 0.72 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  226.94 0 227.14 0.72 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  190.94 0 191.14 0.72 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  229.34 0 229.54 0.72 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  272.54 0 272.74 0.72 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  224.54 0 224.74 0.72 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  217.34 0 217.54 0.72 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  202.94 0 203.14 0.72 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  200.54 0 200.74 0.72 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  99.74 0 99.94 0.72 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  54.14 0 54.34 0.72 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  176.54 0 176.74 0.72 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  162.14 0 162.34 0.72 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  1458.98 10.71 1461.18 2283.34 ;
        RECT  1383.38 10.71 1385.58 2283.34 ;
        RECT  1307.78 10.71 1309.98 2283.34 ;
        RECT  1232.18 10.71 1234.38 2283.34 ;
        RECT  1156.58 10.71 1158.78 2283.34 ;
        RECT  1080.98 10.71 1083.18 2283.34 ;
        RECT  1005.38 10.71 1007.58 2283.34 ;
        RECT  929.78 10.71 931.98 2283.34 ;
        RECT  854.18 10.71 856.38 2283.34 ;
        RECT  778.58 10.71 780.78 2283.34 ;
        RECT  702.98 10.71 705.18 2283.34 ;
        RECT  627.38 10.71 629.58 2283.34 ;
        RECT  551.78 10.71 553.98 2283.34 ;
        RECT  476.18 10.71 478.38 2283.34 ;
        RECT  400.58 10.71 402.78 2283.34 ;
        RECT  324.98 10.71 327.18 2283.34 ;
        RECT  249.38 10.71 251.58 2283.34 ;
        RECT  173.78 10.71 175.98 2283.34 ;
        RECT  98.18 10.71 100.38 2283.34 ;
        RECT  22.58 10.71 24.78 2283.34 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1496.78 11.12 1498.98 2283.75 ;
        RECT  1421.18 11.12 1423.38 2283.75 ;
        RECT  1345.58 11.12 1347.78 2283.75 ;
        RECT  1269.98 11.12 1272.18 2283.75 ;
        RECT  1194.38 11.12 1196.58 2283.75 ;
        RECT  1118.78 11.12 1120.98 2283.75 ;
        RECT  1043.18 11.12 1045.38 2283.75 ;
        RECT  967.58 11.12 969.78 2283.75 ;
        RECT  891.98 11.12 894.18 2283.75 ;
        RECT  816.38 11.12 818.58 2283.75 ;
        RECT  740.78 11.12 742.98 2283.75 ;
        RECT  665.18 11.12 667.38 2283.75 ;
        RECT  589.58 11.12 591.78 2283.75 ;
        RECT  513.98 11.12 516.18 2283.75 ;
        RECT  438.38 11.12 440.58 2283.75 ;
        RECT  362.78 11.12 364.98 2283.75 ;
        RECT  287.18 11.12 289.38 2283.75 ;
        RECT  211.58 11.12 213.78 2283.75 ;
        RECT  135.98 11.12 138.18 2283.75 ;
        RECT  60.38 11.12 62.58 2283.75 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 1533.6 2283.75 ;
    LAYER Metal2 ;
     RECT  0 0 1533.6 2283.75 ;
    LAYER Metal3 ;
     RECT  0 0 1533.6 2283.75 ;
    LAYER Metal4 ;
     RECT  0 0 1533.6 2283.75 ;
    LAYER Metal5 ;
     RECT  0 0 1533.6 2283.75 ;
  END
END tfi
END LIBRARY
