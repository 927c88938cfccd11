# The same survivor as seen in each step: bit 5 of the row flips with every step of the scrub
s/scrub_row <= scrub_row + 1'b1;/scrub_row <= scrub_row + 10'd33;/
