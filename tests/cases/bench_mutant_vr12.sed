# VR-12, mutant 92 of fss_framer.sv: the borrow of the acknowledge's 64-record step stuck at 0; run test=link must fail
s/step_reached(rx_expected, sent_ack)/(rx_expected[15:6] != sent_ack[15:6])/
