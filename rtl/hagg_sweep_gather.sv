module hagg_sweep_gather (
  input  logic         west_valid,
  input  logic [3:0]   west_mask,
  input  logic [511:0] west_data,
  input  logic         sw_valid,
  input  logic [3:0]   sw_mask,
  input  logic [511:0] sw_data,
  output logic         east_valid,
  output logic [3:0]   east_mask,
  output logic [511:0] east_data
);

  // A partition that is not sweeping drives its bus to zero, so an OR passes the one
  // sweeping partition's set on towards the spill buffer.
  assign east_valid = west_valid | sw_valid;
  assign east_mask  = west_mask | sw_mask;
  assign east_data  = west_data | sw_data;

endmodule
