s/key_open     <= init_done \& (~key_valid_next | slot\[0\]);/key_open     <= init_done \& ~key_valid_next;/
