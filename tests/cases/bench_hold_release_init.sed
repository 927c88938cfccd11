# Clearing LINK_HOLD takes the link to INIT, not DOWN; run test=linkdown must fail
s/^                               (~cfg_link_hold \& link == LINK_HELD));/                               1'b0);/
s/^                   ((cmd_link_restart \& link != LINK_HELD) |/                   ((cmd_link_restart \& link != LINK_HELD) | (~cfg_link_hold \& link == LINK_HELD) |/
