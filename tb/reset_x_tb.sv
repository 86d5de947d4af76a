`timescale 1ns/1ps

// Four-state check that no control output of sedge_iqm is unknown once a
// reset has acted, with every flop and memory starting unknown.
module reset_x_tb;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [3:0]   rx_clk = 4'b0;
  logic [3:0]   rx_rst_n = 4'b0;
  logic [31:0]  rx_lane [4];
  logic         creq_valid;
  logic [47:0]  creq_data;
  logic         enq_ready;
  logic         deq_valid;
  logic [63:0]  deq_desc;
  logic [575:0] pbuf_out;
  logic [19:0]  scan_out;

  sedge_iqm dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rx_clk0    (rx_clk[0]),
    .rx_clk1    (rx_clk[1]),
    .rx_clk2    (rx_clk[2]),
    .rx_clk3    (rx_clk[3]),
    .rx_rst_n0  (rx_rst_n[0]),
    .rx_rst_n1  (rx_rst_n[1]),
    .rx_rst_n2  (rx_rst_n[2]),
    .rx_rst_n3  (rx_rst_n[3]),
    .rx_lane0   (rx_lane[0]),
    .rx_lane1   (rx_lane[1]),
    .rx_lane2   (rx_lane[2]),
    .rx_lane3   (rx_lane[3]),
    .creq_valid (creq_valid),
    .creq_data  (creq_data),
    .creq_ready (1'b1),
    .enq_valid  (1'b1),
    .enq_desc   (64'h0123_4567_89AB_CDEF),
    .enq_ready  (enq_ready),
    .deq_valid  (deq_valid),
    .deq_desc   (deq_desc),
    .deq_ready  (1'b1),
    .pbuf_in    ({18{32'hA5A5_5A5A}}),
    .pbuf_out   (pbuf_out),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (20'h0),
    .scan_out   (scan_out)
  );

  // Clocks
  always #0.588 core_clk = ~core_clk;
  always #0.6205 rx_clk[0] = ~rx_clk[0];
  always #0.6207 rx_clk[1] = ~rx_clk[1];
  always #0.6203 rx_clk[2] = ~rx_clk[2];
  always #0.6209 rx_clk[3] = ~rx_clk[3];

  // Lanes carry words that are never markers
  initial
    for (int lane = 0; lane < 4; lane++)
      rx_lane[lane] = 32'h0F0F_0000 + lane;

  int errors = 0;
  int checked = 0;
  logic judging = 1'b0;

  // Outputs are judged from the fourth core edge of a core reset on, and
  // must stay low through initialization.
  int core_low_edges = 0;
  int since_release = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges = core_low_edges + 1;
      since_release = 0;
    end else begin
      since_release = since_release + 1;
    end
    if (core_low_edges >= 4)
      judging = 1'b1;
    if (judging) begin
      checked = checked + 1;
      if ((^{enq_ready, deq_valid, creq_valid}) === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("RESET_X FAIL at %0.1f ns: enq_ready %b, deq_valid %b, creq_valid %b",
                   $realtime, enq_ready, deq_valid, creq_valid);
      end
      if ((!core_rst_n && core_low_edges >= 4) || (core_rst_n && since_release < 2048)) begin
        if (enq_ready !== 1'b0 || deq_valid !== 1'b0 || creq_valid !== 1'b0) begin
          errors = errors + 1;
          if (errors <= 10)
            $display("RESET_X FAIL at %0.1f ns: a control output is not low in reset or initialization", $realtime);
        end
      end
    end
  end

  task automatic pulse_core(input real length_ns);
    core_rst_n = 1'b0;
    core_low_edges = 0;
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_lane(input int lane, input real length_ns);
    rx_rst_n[lane] = 1'b0;
    #(length_ns);
    rx_rst_n[lane] = 1'b1;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // All resets from an unknown start, then each reset alone
  initial begin
    #20.0;
    rx_rst_n = 4'hF;
    core_rst_n = 1'b1;
    wait_core(2100);
    for (int lane = 0; lane < 4; lane++) begin
      pulse_lane(lane, 10.0);
      wait_core(40);
    end
    pulse_core(10.0);
    wait_core(2100);
    if (checked < 4000)
      $display("RESET_X FAIL: only %0d cycles judged", checked);
    else if (errors == 0)
      $display("RESET_X PASS: %0d cycles judged", checked);
    else
      $display("RESET_X FAIL: %0d errors", errors);
    $finish;
  end

endmodule
