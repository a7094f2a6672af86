// Lane pair read select
//
// The builder and the register port read one lane at a time, so two
// neighbouring lanes share one bus of each kind to them.
module zsd_lane_pair (
  // Buffer read data, edge 4
  input  logic             buf_select,
  input  logic [1:0][47:0] buf_rdata,
  output logic [47:0]      buf_data,

  // Directory read data, edge 4
  input  logic             dir_select,
  input  logic [1:0][31:0] dir_rdata,
  output logic [31:0]      dir_data,

  // Register answers, each gated by its own acknowledge
  input  logic [1:0]       cfg_ack,
  input  logic [1:0][31:0] cfg_rdata,
  output logic [31:0]      cfg_data
);

  assign buf_data = buf_select ? buf_rdata[1] : buf_rdata[0];
  assign dir_data = dir_select ? dir_rdata[1] : dir_rdata[0];
  assign cfg_data = (cfg_rdata[0] & {32{cfg_ack[0]}}) | (cfg_rdata[1] & {32{cfg_ack[1]}});

endmodule
