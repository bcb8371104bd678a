s/(request_history != 3'b000)/({1'b0, request_history[1:0]} != 3'b000)/
