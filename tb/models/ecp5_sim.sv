// Behavioral simulation models of the ECP5 primitives that rtl/ instantiates
`timescale 1ns / 1ps

// PLL: output periods follow the measured input period, and CLKOP (the
// feedback output) rises with every CLKI_DIV-th input edge. Phase settings
// count VCO cycles from CLKOx_DIV - 1, plus eighths of a VCO cycle. Every
// output edge lies on one VCO grid, so outputs of unequal dividers keep
// their phase to each other across input edges.
module EHXPLLL #(
  parameter int    CLKI_DIV         = 1,
  parameter int    CLKFB_DIV        = 1,
  parameter int    CLKOP_DIV        = 8,
  parameter int    CLKOS_DIV        = 8,
  parameter int    CLKOS2_DIV       = 8,
  parameter int    CLKOS3_DIV       = 8,
  parameter string CLKOP_ENABLE     = "ENABLED",
  parameter string CLKOS_ENABLE     = "DISABLED",
  parameter string CLKOS2_ENABLE    = "DISABLED",
  parameter string CLKOS3_ENABLE    = "DISABLED",
  parameter int    CLKOP_CPHASE     = 0,
  parameter int    CLKOS_CPHASE     = 0,
  parameter int    CLKOS2_CPHASE    = 0,
  parameter int    CLKOS3_CPHASE    = 0,
  parameter int    CLKOP_FPHASE     = 0,
  parameter int    CLKOS_FPHASE     = 0,
  parameter int    CLKOS2_FPHASE    = 0,
  parameter int    CLKOS3_FPHASE    = 0,
  parameter string FEEDBK_PATH      = "CLKOP",
  parameter string CLKOP_TRIM_POL   = "RISING",
  parameter int    CLKOP_TRIM_DELAY = 0,
  parameter string CLKOS_TRIM_POL   = "RISING",
  parameter int    CLKOS_TRIM_DELAY = 0,
  parameter string OUTDIVIDER_MUXA  = "DIVA",
  parameter string OUTDIVIDER_MUXB  = "DIVB",
  parameter string OUTDIVIDER_MUXC  = "DIVC",
  parameter string OUTDIVIDER_MUXD  = "DIVD",
  parameter int    PLL_LOCK_MODE    = 0,
  parameter int    PLL_LOCK_DELAY   = 200,
  parameter string STDBY_ENABLE     = "DISABLED",
  parameter string REFIN_RESET      = "DISABLED",
  parameter string SYNC_ENABLE      = "DISABLED",
  parameter string INT_LOCK_STICKY  = "ENABLED",
  parameter string DPHASE_SOURCE    = "DISABLED",
  parameter string PLLRST_ENA       = "DISABLED",
  parameter string INTFB_WAKE       = "DISABLED"
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  // Stable reference periods before LOCK, and the allowed change
  localparam int  LOCK_PERIODS = 16;
  localparam real TOLERANCE    = 0.01;

  // VCO cycles after which every output has run a whole number of periods
  localparam int  VCO_WRAP = CLKOP_DIV * CLKOS_DIV * CLKOS2_DIV * CLKOS3_DIV;

  function automatic int feedback_divider();
    case (FEEDBK_PATH)
      "CLKOS", "INT_OS":   return CLKOS_DIV;
      "CLKOS2", "INT_OS2": return CLKOS2_DIV;
      "CLKOS3", "INT_OS3": return CLKOS3_DIV;
      default:             return CLKOP_DIV;
    endcase
  endfunction

  function automatic real phase_cycles(input int divider, input int coarse, input int fine);
    return real'(coarse - (divider - 1)) + real'(fine) / 8.0;
  endfunction

  function automatic real feedback_phase();
    case (FEEDBK_PATH)
      "CLKOS", "INT_OS":   return phase_cycles(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE);
      "CLKOS2", "INT_OS2": return phase_cycles(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE);
      "CLKOS3", "INT_OS3": return phase_cycles(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE);
      default:             return phase_cycles(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE);
    endcase
  endfunction

  // Reference edges
  int  input_edges = 0;
  int  stable = 0;
  bit  running = 1'b0;
  real anchor = 0.0;
  real reference_period = 0.0;
  real vco_period = 0.0;
  real last_reference = -1.0;
  int  vco_offset = 0;

  assign REFCLK   = CLKI;
  assign INTLOCK  = LOCK;
  assign CLKINTFB = CLKOP;

  initial LOCK = 1'b0;

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      input_edges    = 0;
      stable         = 0;
      running        = 1'b0;
      last_reference = -1.0;
      LOCK           = 1'b0;
    end else begin
      input_edges = input_edges + 1;
      if (input_edges >= CLKI_DIV) begin
        input_edges = 0;
        if (last_reference >= 0.0) begin
          real period;
          period = $realtime - last_reference;
          if (reference_period > 0.0 && period > reference_period * (1.0 - TOLERANCE)
              && period < reference_period * (1.0 + TOLERANCE)) begin
            if (stable < LOCK_PERIODS)
              stable = stable + 1;
          end else begin
            stable = 0;
          end
          // The grid starts at the first feedback edge. A later edge moves
          // the anchor by whole feedback periods, which the offset takes
          // back modulo a whole period of every output, so that a CLKOS of
          // another divider keeps its phase to CLKOP.
          vco_offset       = running ? (vco_offset + CLKFB_DIV * feedback_divider()) % VCO_WRAP : 0;
          reference_period = period;
          vco_period       = period / real'(CLKFB_DIV * feedback_divider());
          anchor           = $realtime - (feedback_phase() + real'(vco_offset)) * vco_period;
          running          = 1'b1;
          LOCK             = stable >= LOCK_PERIODS;
        end
        last_reference = $realtime;
      end
    end
  end

  // Loss of the input stops the outputs
  initial begin
    forever begin
      if (!running) begin
        @(posedge running);
      end else begin
        #(reference_period);
        if (running && $realtime - last_reference > 1.5 * reference_period) begin
          running        = 1'b0;
          stable         = 0;
          last_reference = -1.0;
          LOCK           = 1'b0;
        end
      end
    end
  end

  // Output dividers
  function automatic int divider_of(input int output_index);
    case (output_index)
      0:       return CLKOP_DIV;
      1:       return CLKOS_DIV;
      2:       return CLKOS2_DIV;
      default: return CLKOS3_DIV;
    endcase
  endfunction

  function automatic real phase_of(input int output_index);
    case (output_index)
      0:       return phase_cycles(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE);
      1:       return phase_cycles(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE);
      2:       return phase_cycles(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE);
      default: return phase_cycles(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE);
    endcase
  endfunction

  function automatic bit enabled_of(input int output_index);
    case (output_index)
      0:       return CLKOP_ENABLE == "ENABLED";
      1:       return CLKOS_ENABLE == "ENABLED";
      2:       return CLKOS2_ENABLE == "ENABLED";
      default: return CLKOS3_ENABLE == "ENABLED";
    endcase
  endfunction

  for (genvar n = 0; n < 4; n++) begin : g_output
    logic clock = 1'b0;

    // An edge's time is taken from its count of half VCO cycles, so edges
    // of two outputs that meet on the grid get exactly the same time
    initial begin : run
      real    half;
      real    first;
      real    next;
      longint index;
      if (enabled_of(n)) begin
        forever begin
          if (!running) begin
            clock = 1'b0;
            @(posedge running);
          end
          half  = vco_period * real'(divider_of(n)) / 2.0;
          first = anchor + phase_of(n) * vco_period;
          index = longint'($floor(($realtime - first) / half + 0.5)) + 1;
          next  = first + real'(index * longint'(divider_of(n))) * (vco_period / 2.0);
          #(next - $realtime);
          if (running)
            clock = !index[0];
        end
      end
    end
  end

  assign CLKOP  = g_output[0].clock;
  assign CLKOS  = g_output[1].clock;
  assign CLKOS2 = g_output[2].clock;
  assign CLKOS3 = g_output[3].clock;

endmodule

// Edge clock gate: STOP is taken while ECLKI is low, so the output never
// gets a short pulse
module ECLKSYNCB (
  input  logic ECLKI,
  input  logic STOP,
  output logic ECLKO
);
  logic stopped = 1'b0;

  always @(negedge ECLKI)
    stopped <= STOP;

  assign ECLKO = ECLKI && !stopped;
endmodule

// Clock divider: DIV "3.5" counts both input edges and stays high for four
// half periods and low for three, "2.0" toggles on every rising edge. A
// rising ALIGNWD holds the divider for one input period.
module CLKDIVF #(
  parameter string GSR = "DISABLED",
  parameter string DIV = "2.0"
) (
  input  logic CLKI,
  input  logic RST,
  input  logic ALIGNWD,
  output logic CDIVX
);
  int   phase = 0;
  int   hold = 0;
  logic align_seen = 1'b0;

  initial CDIVX = 1'b0;

  always @(posedge CLKI or negedge CLKI or posedge RST) begin
    if (RST) begin
      phase = 0;
      hold  = 0;
      CDIVX <= 1'b0;
    end else if (DIV == "3.5") begin
      if (ALIGNWD && !align_seen)
        hold = 2;
      align_seen = ALIGNWD;
      if (hold > 0) begin
        hold = hold - 1;
      end else begin
        CDIVX <= phase < 4;
        phase = phase == 6 ? 0 : phase + 1;
      end
    end else if (CLKI) begin
      if (ALIGNWD && !align_seen)
        hold = 1;
      align_seen = ALIGNWD;
      if (hold > 0)
        hold = hold - 1;
      else
        CDIVX <= !CDIVX;
    end
  end
endmodule

// 7:1 input gearbox: the pad is sampled at both ECLK edges, a word is taken
// at the first ECLK edge after SCLK rises and appears on Q at the next SCLK
// rise. Q0 holds the earliest bit. Each ALIGNWD pulse moves the word
// boundary by two bits.
module IDDR71B #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic ALIGNWD,
  output logic Q0,
  output logic Q1,
  output logic Q2,
  output logic Q3,
  output logic Q4,
  output logic Q5,
  output logic Q6
);
  logic [6:0] history = '0;
  logic [6:0] word = '0;
  logic [6:0] held = '0;
  bit         sclk_rose = 1'b0;
  int         edge_index = 0;
  int         boundary = 0;
  logic       align_seen = 1'b0;

  assign {Q6, Q5, Q4, Q3, Q2, Q1, Q0} = held;

  always @(posedge ECLK or negedge ECLK or posedge RST) begin
    if (RST) begin
      history    = '0;
      word       = '0;
      edge_index = 0;
      sclk_rose  = 1'b0;
    end else begin
      history = {D, history[6:1]};
      if (sclk_rose) begin
        edge_index = 1;
        sclk_rose  = 1'b0;
      end else begin
        edge_index = edge_index + 1;
      end
      if (edge_index == 1 + boundary)
        word = history;
    end
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      held     <= '0;
      boundary = 0;
    end else begin
      held <= word;
      sclk_rose = 1'b1;
      if (ALIGNWD && !align_seen)
        boundary = (boundary + 2) % 7;
      align_seen = ALIGNWD;
    end
  end
endmodule

// 1:2 input DDR: D is taken at both SCLK edges and the pair leaves at the
// next rising edge, Q0 the rising-edge bit and Q1 the falling-edge bit after it
module IDDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);
  logic rising = 1'b0;
  logic falling = 1'b0;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rising <= 1'b0;
      Q0     <= 1'b0;
      Q1     <= 1'b0;
    end else begin
      rising <= D;
      Q0     <= rising;
      Q1     <= falling;
    end
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST)
      falling <= 1'b0;
    else
      falling <= D;
  end
endmodule

// 2:1 output DDR: D0 drives the pad while SCLK is high, D1 while it is low
module ODDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);
  logic second = 1'b0;
  logic pad = 1'b0;

  assign Q = pad;

  always @(posedge SCLK or negedge SCLK or posedge RST) begin
    if (RST) begin
      pad    <= 1'b0;
      second <= 1'b0;
    end else if (SCLK) begin
      pad    <= D0;
      second <= D1;
    end else begin
      pad <= second;
    end
  end
endmodule

// Output register with clock enable and asynchronous clear
module OFS1P3DX #(
  parameter string GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic SP,
  input  logic CD,
  input  logic D,
  output logic Q
);
  always @(posedge SCLK or posedge CD)
    if (CD)
      Q <= 1'b0;
    else if (SP)
      Q <= D;
endmodule

// Output register with clock enable and asynchronous preset
module OFS1P3BX #(
  parameter string GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic SP,
  input  logic PD,
  input  logic D,
  output logic Q
);
  // Set by GSR at configuration
  initial Q = 1'b1;

  always @(posedge SCLK or posedge PD)
    if (PD)
      Q <= 1'b1;
    else if (SP)
      Q <= D;
endmodule

// Input register with clock enable and asynchronous preset
module IFS1P3BX #(
  parameter string GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic SP,
  input  logic PD,
  input  logic D,
  output logic Q
);
  always @(posedge SCLK or posedge PD)
    if (PD)
      Q <= 1'b1;
    else if (SP)
      Q <= D;
endmodule

// Fixed input delay. We take 25 ps a tap in every mode, because the
// calibrated insertion delay of the other modes is not modelled.
module DELAYG #(
  parameter string DEL_MODE  = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (
  input  logic A,
  output logic Z
);
  localparam real TAP = 0.025;

  // No delay for zero taps, because a build without the standard's zero
  // delay scheduling stops on a #0 at run time. Elsewhere the output follows
  // changes of A only, as with the delay.
  if (DEL_VALUE == 0) begin : g_direct
`ifdef VERILATOR
    // Under Verilator each always block on its own pin is a trigger of its
    // own, 34 of them on the bridge pins, tested at every time step. An input
    // register sees the same value through a plain assignment.
    assign Z = A;
`else
    always @(A)
      Z <= A;
`endif
  end else begin : g_delayed
    always @(A)
      Z <= #(TAP * DEL_VALUE) A;
  end
endmodule

// Dynamic input delay: LOADN reloads DEL_VALUE, each MOVE rising edge steps
// one tap (DIRECTION 0 longer, 1 shorter), CFLAG shows a step past either end
module DELAYF #(
  parameter string DEL_MODE  = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);
  localparam real TAP = 0.025;

  int taps = DEL_VALUE;

  initial CFLAG = 1'b0;

  always @(negedge LOADN) begin
    taps  = DEL_VALUE;
    CFLAG = 1'b0;
  end

  always @(posedge MOVE) begin
    if (LOADN) begin
      if (!DIRECTION && taps < 127) begin
        taps  = taps + 1;
        CFLAG = 1'b0;
      end else if (DIRECTION && taps > 0) begin
        taps  = taps - 1;
        CFLAG = 1'b0;
      end else begin
        CFLAG = 1'b1;
      end
    end
  end

  always @(A)
    Z <= #(TAP * taps) A;
endmodule

// Bidirectional pad
module BB (
  input  logic I,
  input  logic T,
  output logic O,
  inout  wire  B
);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule

// Internal oscillator: 310 MHz divided by DIV. The testbench can move the
// frequency by error_percent to try a watch at the ends of its range.
module OSCG #(
  parameter int DIV = 128
) (
  output logic OSC
);
  real error_percent = 0.0;

  initial begin
    OSC = 1'b0;
    #3.0;
    forever begin
      #(real'(DIV) / 0.310 / 2.0 / (1.0 + error_percent / 100.0));
      OSC = !OSC;
    end
  end
endmodule

// Configuration clock pin, driven from the fabric. The pin is the cclk
// variable, for a testbench to reach by hierarchical name.
module USRMCLK (
  input logic USRMCLKI,
  input logic USRMCLKTS
);
  wire cclk;

  assign cclk = USRMCLKTS ? 1'bz : USRMCLKI;
endmodule
