s/assign credit_now = credits_owed > request_count;/assign credit_now = credits_owed >= request_count;/
