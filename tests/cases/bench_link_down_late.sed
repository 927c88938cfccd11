# The link goes down one replay timeout after DOWN_RETRIES; run test=linkdown must fail
s/retries + 8'd1 >= cfg_down_retries;/retries >= cfg_down_retries;/
