# VR-10, mutant 7 of fss_merge.sv: ignored frames count as received for rx_seen; run test=linkdown must fail
s/rx_frame_any      <= skid_pop & ~result_ignore;/rx_frame_any      <= skid_pop;/
