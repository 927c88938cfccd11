# Survivor of the sign-off's draw, u_update.scrub_row[5] inverted, as seen after reset: the scrub starts at row 32
s/scrub_row         <= '0;/scrub_row         <= 10'h020;/
