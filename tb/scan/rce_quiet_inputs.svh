// data inputs of the scan and reset benches, held quiet
  assign rsp_valid = 1'b0;
  assign rsp_data = '0;
  assign alc_valid = 1'b0;
  assign alc_data = '0;
  assign db_valid = 1'b0;
  assign db_data = '0;
  assign cpl_credit = 1'b0;
  assign sr_ready = 1'b0;
  assign key_ready = 1'b0;
  assign rng_in_valid = 1'b0;
  assign rng_in_data = '0;
  assign rng_node_id = 6'(NODE_ID);
