s/key_open     <= 1'b0;/key_open     <= 1'b1;/
