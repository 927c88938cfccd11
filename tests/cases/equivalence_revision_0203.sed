s/localparam logic \[15:0\] REVISION = 16'h0300;/localparam logic [15:0] REVISION = 16'h0203;/
