// Simulation model of the ECP5 EHXPLLL. It measures the CLKI period, locks
// after 32 rising edges and runs each enabled output from one VCO time base.
// A reference that stops for two periods drops LOCK and stops the outputs,
// and the model starts again as from power-up when CLKI returns. The
// testbench can also hold it out of lock with its outputs running (upset).
`timescale 1ns / 1ps
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off ZERODLY */
module EHXPLLL #(
  parameter CLKI_DIV         = 1,
  parameter CLKFB_DIV        = 1,
  parameter CLKOP_DIV        = 8,
  parameter CLKOS_DIV        = 8,
  parameter CLKOS2_DIV       = 8,
  parameter CLKOS3_DIV       = 8,
  parameter CLKOP_ENABLE     = "ENABLED",
  parameter CLKOS_ENABLE     = "DISABLED",
  parameter CLKOS2_ENABLE    = "DISABLED",
  parameter CLKOS3_ENABLE    = "DISABLED",
  parameter CLKOP_CPHASE     = 0,
  parameter CLKOS_CPHASE     = 0,
  parameter CLKOS2_CPHASE    = 0,
  parameter CLKOS3_CPHASE    = 0,
  parameter CLKOP_FPHASE     = 0,
  parameter CLKOS_FPHASE     = 0,
  parameter CLKOS2_FPHASE    = 0,
  parameter CLKOS3_FPHASE    = 0,
  parameter FEEDBK_PATH      = "CLKOP",
  parameter CLKOP_TRIM_POL   = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL   = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA  = "DIVA",
  parameter OUTDIVIDER_MUXB  = "DIVB",
  parameter OUTDIVIDER_MUXC  = "DIVC",
  parameter OUTDIVIDER_MUXD  = "DIVD",
  parameter PLL_LOCK_MODE    = 0,
  parameter PLL_LOCK_DELAY   = 200,
  parameter STDBY_ENABLE     = "DISABLED",
  parameter REFIN_RESET      = "DISABLED",
  parameter SYNC_ENABLE      = "DISABLED",
  parameter INT_LOCK_STICKY  = "ENABLED",
  parameter DPHASE_SOURCE    = "DISABLED",
  parameter PLLRST_ENA       = "DISABLED",
  parameter INTFB_WAKE       = "DISABLED"
) (
  input      CLKI,
  input      CLKFB,
  input      PHASESEL1,
  input      PHASESEL0,
  input      PHASEDIR,
  input      PHASESTEP,
  input      PHASELOADREG,
  input      STDBY,
  input      PLLWAKESYNC,
  input      RST,
  input      ENCLKOP,
  input      ENCLKOS,
  input      ENCLKOS2,
  input      ENCLKOS3,
  output reg CLKOP,
  output reg CLKOS,
  output reg CLKOS2,
  output reg CLKOS3,
  output reg LOCK,
  output     INTLOCK,
  output     REFCLK,
  output     CLKINTFB
);

  // The feedback output runs at CLKI * CLKFB_DIV / CLKI_DIV, which fixes the VCO
  localparam integer FEEDBACK_DIV =
    FEEDBK_PATH == "CLKOS"  ? CLKOS_DIV :
    FEEDBK_PATH == "CLKOS2" ? CLKOS2_DIV :
    FEEDBK_PATH == "CLKOS3" ? CLKOS3_DIV :
    FEEDBK_PATH == "INT_OS" ? CLKOS_DIV :
    FEEDBK_PATH == "INT_OS2" ? CLKOS2_DIV :
    FEEDBK_PATH == "INT_OS3" ? CLKOS3_DIV : CLKOP_DIV;

  realtime last_rise;
  realtime reference_period;
  realtime vco_period;
  realtime start_time;
  integer  rises;
  reg      running;
  reg      upset;

  initial begin
    CLKOP      = 1'b0;
    CLKOS      = 1'b0;
    CLKOS2     = 1'b0;
    CLKOS3     = 1'b0;
    LOCK       = 1'b0;
    running    = 1'b0;
    upset      = 1'b0;
    rises      = 0;
    reference_period = 0.0;
    last_rise  = 0.0;
    vco_period = 0.0;
    start_time = 0.0;
  end

  // reference measurement and lock
  always @(posedge CLKI or posedge RST)
    if (RST) begin
      rises   <= 0;
      LOCK    <= 1'b0;
      running <= 1'b0;
    end else if (upset) begin
      rises     <= 5;
      LOCK      <= 1'b0;
      last_rise <= $realtime;
    end else begin
      if (rises > 0) begin
        reference_period <= $realtime - last_rise;
        vco_period       <= ($realtime - last_rise) * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
      end
      last_rise <= $realtime;
      if (rises < 32)
        rises <= rises + 1;
      if (rises == 4) begin
        running    <= 1'b1;
        start_time <= $realtime;
      end
      if (rises == 31)
        LOCK <= 1'b1;
    end

  // The bench sets upset at any time, so lock falls at once rather than at
  // the next reference edge.
  always @(posedge upset)
    LOCK = 1'b0;

  // reference watchdog
  always @(posedge running) begin : watchdog
    while (running) begin
      #(reference_period);
      if ($realtime - last_rise > 2.0 * reference_period) begin
        LOCK    = 1'b0;
        running = 1'b0;
        rises   = 0;
      end
    end
  end

  // Each output keeps an exact edge time in real numbers and waits for the
  // rounded difference, so 1 ps rounding never accumulates into a frequency
  // error.
  task automatic run_output(input integer divider, input integer cphase, input integer fphase,
                            input integer which);
    realtime next_edge;
    begin
      next_edge = start_time + vco_period * ((cphase - (divider - 1) + divider) % divider
                                             + fphase / 8.0);
      while (running) begin
        if (next_edge > $realtime)
          #(next_edge - $realtime);
        case (which)
          0: CLKOP  = ~CLKOP;
          1: CLKOS  = ~CLKOS;
          2: CLKOS2 = ~CLKOS2;
          default: CLKOS3 = ~CLKOS3;
        endcase
        next_edge = next_edge + vco_period * divider / 2.0;
      end
      case (which)
        0: CLKOP  = 1'b0;
        1: CLKOS  = 1'b0;
        2: CLKOS2 = 1'b0;
        default: CLKOS3 = 1'b0;
      endcase
    end
  endtask

  always @(posedge running)
    if (CLKOP_ENABLE == "ENABLED")
      run_output(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE, 0);

  always @(posedge running)
    if (CLKOS_ENABLE == "ENABLED")
      run_output(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE, 1);

  always @(posedge running)
    if (CLKOS2_ENABLE == "ENABLED")
      run_output(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, 2);

  always @(posedge running)
    if (CLKOS3_ENABLE == "ENABLED")
      run_output(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, 3);

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKOP;

endmodule
