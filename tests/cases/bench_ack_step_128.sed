# The acknowledge and credit step taken at 128 records instead of 64; run test=link must fail
s/return borrow ? minuend\[15:6\] != subtrahend\[15:6\] + 10'd1 : minuend\[15:6\] != subtrahend\[15:6\];/return 16'(minuend - subtrahend) >= 16'd128;/
