// ============================================================================
// core_clock.svh  core_clk of a gate bench at a grade's period
// ============================================================================

  // 1.125 and 1.25 GHz grades, each taken within 1%
  localparam real CORE_GRADES_PS [2] = '{888.8, 800.0};

  real  core_period_ps = CORE_GRADES_PS[0];
  real  core_half      = CORE_GRADES_PS[0] / 2.0;
  logic core_clk       = 1'b0;

  initial begin
    bit graded;
    void'($value$plusargs("core_period_ps=%f", core_period_ps));
    graded = 1'b0;
    foreach (CORE_GRADES_PS[grade]) begin
      if (core_period_ps >= 0.99 * CORE_GRADES_PS[grade] && core_period_ps <= 1.01 * CORE_GRADES_PS[grade]) begin
        graded = 1'b1;
      end
    end
    if (!graded) begin
      $display("GATESIM FAIL: +core_period_ps=%0.1f is not the core_clk period of a grade", core_period_ps);
      $fatal(1, "core_clk period");
    end
    core_half = core_period_ps / 2.0;
    $display("NOTE core_clk period %0.1f ps", core_period_ps);
    forever begin
      #(core_half);
      core_clk = !core_clk;
    end
  end
