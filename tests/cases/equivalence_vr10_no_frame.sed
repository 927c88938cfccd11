# rx_frame_any never pulses, so rx_seen stays low and the link goes DOWN at the first replay timeouts; make equivalence-vr10-case must find the difference
s/rx_frame_any      <= skid_pop & ~result_ignore;/rx_frame_any      <= 1'b0;/
