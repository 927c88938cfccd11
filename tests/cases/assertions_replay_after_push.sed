s/read_pending <= read_issue;/read_pending <= read_issue | push_take;/
