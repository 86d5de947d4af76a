// Queue-state cache occupancy, bound into every iqm_state_pipe
module iqm_cache_probe #(
  parameter int ENTRIES = 17
) (
  input logic               core_clk,
  input logic               core_reset_n,
  input logic               allocate,
  input logic [ENTRIES-1:0] free_entry,
  input logic               entry_valid [ENTRIES]
);

  string              test_name = "";
  int                 peak = 0;
  logic [ENTRIES-1:0] allocated = '0;
  longint             full_allocations = 0;

  initial begin
    if ($value$plusargs("test=%s", test_name))
      ;
  end

  function automatic int valid_count();
    int count;
    count = 0;
    for (int e = 0; e < ENTRIES; e++)
      count += int'(entry_valid[e] === 1'b1);
    return count;
  endfunction

  // An allocation with every entry valid would overwrite a live entry
  always @(posedge core_clk) begin
    if (core_reset_n === 1'b1) begin
      if (valid_count() > peak)
        peak = valid_count();
      if (allocate === 1'b1 && free_entry == '0) begin
        full_allocations++;
        if (full_allocations <= 5)
          $display("BENCH FAIL %s at %0t: cache allocation with all %0d entries valid", test_name, $time, ENTRIES);
      end
      if (allocate === 1'b1)
        allocated = allocated | free_entry;
    end
  end

  function automatic string entry_list(input logic [ENTRIES-1:0] entries);
    string text;
    text = "";
    for (int e = 0; e < ENTRIES; e++)
      if (entries[e])
        text = {text, text == "" ? "" : " ", $sformatf("%0d", e)};
    return text == "" ? "none" : text;
  endfunction

  // The fill run must reach every entry
  final begin
    $display("FIGURE cache_peak_entries %0d", peak);
    $display("cache entries allocated: %s; never: %s", entry_list(allocated), entry_list(~allocated));
    if (full_allocations > 0)
      $display("BENCH FAIL %s: %0d cache allocations with all entries valid", test_name, full_allocations);
    if (test_name == "cache_fill" && allocated != '1)
      $display("BENCH FAIL %s: cache entries %s were never allocated", test_name, entry_list(~allocated));
  end

endmodule

bind iqm_state_pipe iqm_cache_probe #(
  .ENTRIES (ENTRIES)
) u_cache_probe (
  .core_clk     (core_clk),
  .core_reset_n (core_reset_n),
  .allocate     (allocate),
  .free_entry   (free_entry),
  .entry_valid  (entry_valid)
);
