s/bank_read      <= bank_address;/bank_read      <= bank_address + 2'd1;/
