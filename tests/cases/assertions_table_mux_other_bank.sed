s/read_data\[way\] <= bank_data\[bank_read\];/read_data[way] <= bank_data[bank_read ^ 2'd1];/
