// Unit testbench top around the request generator
module request_gen_unit (
  input  logic         core_clk,
  input  logic         core_reset_n,

  input  logic         req0_valid,
  input  logic [12:0]  req0_queue,
  input  logic [13:0]  req0_depth,
  input  logic [19:0]  req0_balance,
  input  logic         req0_backlog,
  input  logic         req0_retry,

  input  logic         req1_valid,
  input  logic [12:0]  req1_queue,
  input  logic [13:0]  req1_depth,
  input  logic [19:0]  req1_balance,
  input  logic         req1_backlog,
  input  logic         req1_retry,

  input  logic [159:0] min_request,
  input  logic [31:0]  backlog_shift,

  input  logic         rsp_next,
  input  logic         rsp_valid,
  input  logic [7:0]   rsp_tag,
  input  logic [31:0]  rsp_data,

  output logic         creq_valid,
  output logic [47:0]  creq_data,
  input  logic         creq_ready,
  output logic         creq_hold,

  output logic [4:0]   fifo_count
);

  // Ports are joined by name, so release 1.1's generator, which has no
  // rsp_next, builds in the same top.
  iqm_request_gen generator (.*);

  assign fifo_count = generator.count;

  // Steer against a busy lane 1
  // The steer would overwrite a lane 1 word at the input stage. The state
  // pipeline never makes one in a steer cycle, and the run stops at the first.
  always_ff @(posedge core_clk) begin
    if (core_reset_n && rsp_next && generator.input_valid[0]) begin
      assert (!generator.input_valid[1])
        else $error("steer meets a lane 1 word at the input stage");
    end
  end

endmodule
