s/read_pending <= read_issue;/read_pending <= read_issue | store_now;/
