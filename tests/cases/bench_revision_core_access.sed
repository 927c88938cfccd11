# REVISION passed to the core as an unmapped address, so it reads 0 and waits for the init; runs test=regs, test=reset_core, test=reset_reg and test=reset_both must fail
s/ | (addr_q == ADDR_REVISION);/;/
