# Release 2.2, REVISION left at 0x0201; run test=regs must fail
s/REVISION = 16'h0202/REVISION = 16'h0201/
