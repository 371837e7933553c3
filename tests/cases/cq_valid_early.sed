s/assign db_write = {NUM_QP{db_valid_port}}/assign db_write = {NUM_QP{db_valid}}/
