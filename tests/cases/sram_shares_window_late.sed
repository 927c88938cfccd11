# The monitor's window starts four cycles after the bench's
s/repeat (SETTLE_CYCLES) @/repeat (SETTLE_CYCLES + 4) @/
