s/\.enable      (chip_enable),/.enable      (1'b1),/
