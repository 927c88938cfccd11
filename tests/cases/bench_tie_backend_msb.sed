# Bit 13 of the record's backend left out of the tie compare of the read ways (fss_update.sv); run test=table must fail
s/assign compare_right\[1\] = {2'd0, b_record\[23:10\]};/assign compare_right[1] = {2'd0, b_record[22:10]};/
