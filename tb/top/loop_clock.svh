// loop_clk and core_clk on one VCO grid

  // Both clocks come from the core PLL's 630 MHz VCO, so 8 core_clk and 7
  // loop_clk periods take 88.89 ns and their rising edges meet once in that
  // time. Once the PLL has locked, the edges of 1,000 such spans are taken
  // and checked. +loop_shift_ps moves the loop_clk edges that the check sees,
  // so that its failure can be shown.
  localparam int      GRID_SPANS  = 1000;
  localparam realtime GRID_NS     = 8.0 * 1000.0 / 90.0;
  localparam realtime LOOP_NS     = 1000.0 / 78.75;
  localparam realtime GRID_SLACK  = 0.002;

`ifndef NETLIST
  realtime grid_core [$];
  realtime grid_loop [$];
  realtime loop_shift = 0.0;
  bit      grid_taking = 1'b0;
  bit      grid_done = 1'b0;

  initial begin
    int shift_ps;
    if ($value$plusargs("loop_shift_ps=%d", shift_ps))
      loop_shift = real'(shift_ps) / 1000.0;
    wait (dut.clocks.core_pll.LOCK === 1'b1);
    #1000.0;
    grid_taking = 1'b1;
  end

  always @(posedge dut.core_clk)
    if (grid_taking && !grid_done)
      grid_core.push_back($realtime);

  always @(posedge dut.loop_clk) begin
    if (grid_taking && !grid_done) begin
      grid_loop.push_back($realtime + loop_shift);
      if (grid_loop.size() == 7 * GRID_SPANS + 8) begin
        grid_done = 1'b1;
        check_grid();
      end
    end
  end

  // Coincident edges are found by walking both lists in time order
  task automatic check_grid();
    int      core_index;
    int      meets;
    int      last_core;
    int      last_loop;
    realtime last_time;
    for (int i = 1; i < grid_loop.size(); i++)
      if (grid_loop[i] - grid_loop[i - 1] < LOOP_NS - GRID_SLACK || grid_loop[i] - grid_loop[i - 1] > LOOP_NS + GRID_SLACK)
        fail($sformatf("loop_clk period %0.4f ns at %0.3f ns, not %0.4f", grid_loop[i] - grid_loop[i - 1],
                       grid_loop[i], LOOP_NS));
    core_index = 0;
    meets      = 0;
    last_core  = -1;
    last_loop  = -1;
    last_time  = 0.0;
    foreach (grid_loop[i]) begin
      while (core_index < grid_core.size() && grid_core[core_index] < grid_loop[i])
        core_index++;
      if (core_index >= grid_core.size())
        break;
      if (grid_core[core_index] != grid_loop[i])
        continue;
      if (last_loop >= 0 && (i - last_loop != 7 || core_index - last_core != 8
                             || grid_loop[i] - last_time > GRID_NS + GRID_SLACK
                             || grid_loop[i] - last_time < GRID_NS - GRID_SLACK))
        fail($sformatf("loop_clk and core_clk edges met at %0.3f ns after %0d loop and %0d core periods (%0.3f ns)",
                       grid_loop[i], i - last_loop, core_index - last_core, grid_loop[i] - last_time));
      meets++;
      last_core = core_index;
      last_loop = i;
      last_time = grid_loop[i];
    end
    if (meets < GRID_SPANS)
      fail($sformatf("loop_clk edges met core_clk edges %0d times in %0d loop periods, not once in every 7",
                     meets, grid_loop.size()));
    $display("tb_top: loop_clk on the core_clk grid, %0d coincident edges %0.3f ns apart from %0.3f ns", meets,
             GRID_NS, grid_loop[0]);
    grid_core.delete();
    grid_loop.delete();
  endtask
`endif
