# Release 2.2 and after, REVISION left at release 2.1's 0x0201; run test=regs must fail
s/REVISION = 16'h0301/REVISION = 16'h0201/
