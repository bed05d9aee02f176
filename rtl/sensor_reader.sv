// Core side of the pixel FIFO: forwards whole pages as a valid-only stream
//
// Beats pass only inside a page that opened here, so anything left of a page
// that ended early is dropped up to the next page start. When the sensor
// clock is lost or the sensor domain is reset, the FIFO's write side stops,
// so this side ends an open page itself with error 3 or 5.
module sensor_reader
  import guiro_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        status_rst_n,

  input  logic        fifo_valid,
  input  rx_beat_t    fifo_beat,
  input  logic        clock_fault,
  input  logic        sensor_reset,
  input  logic        enable,

  output logic        rx_valid,
  output rx_beat_t    rx_beat,

  output logic        page_open,
  output logic [13:0] line,
  output logic [13:0] height,
  output logic [31:0] pages,
  output logic        page_aborted,
  output logic [3:0]  abort_code
);

  logic broken;

  assign broken = clock_fault || sensor_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid     <= 1'b0;
      page_open    <= 1'b0;
      page_aborted <= 1'b0;
      abort_code   <= '0;
    end else begin
      rx_valid     <= 1'b0;
      page_aborted <= 1'b0;

      if (page_open && broken) begin
        rx_valid     <= 1'b1;
        page_open    <= 1'b0;
        page_aborted <= 1'b1;
        abort_code   <= clock_fault ? ERR_CLOCK : ERR_SENSOR_RST;
      end else if (fifo_valid && !broken) begin
        case (fifo_beat.kind)
          BEAT_PAGE_START: begin
            if (!page_open && enable) begin
              rx_valid  <= 1'b1;
              page_open <= 1'b1;
            end
          end
          BEAT_PIXEL: begin
            rx_valid <= page_open;
          end
          BEAT_PAGE_END: begin
            rx_valid  <= page_open;
            page_open <= 1'b0;
          end
          default: begin
            rx_valid     <= page_open;
            page_open    <= 1'b0;
            page_aborted <= page_open;
            abort_code   <= fifo_beat.rgb[3:0];
          end
        endcase
      end
    end
  end

  // Page counts, from the beats passed on. They run on the core reset, so
  // that the last page's figures stay readable through a soft reset of the
  // side.
  always_ff @(posedge clk or negedge status_rst_n) begin
    if (!status_rst_n) begin
      line   <= '0;
      height <= '0;
      pages  <= '0;
    end else if (rx_valid) begin
      case (rx_beat.kind)
        BEAT_PAGE_START:
          line <= '0;
        BEAT_PIXEL:
          if (rx_beat.last)
            line <= line + 1'b1;
        BEAT_PAGE_END: begin
          height <= line;
          pages  <= pages + 1'b1;
        end
        default: ;
      endcase
    end
  end

  // The beat register changes only with a beat, so it never shows the
  // FIFO memory's unwritten contents
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rx_beat <= '0;
    else if (page_open && broken)
      rx_beat <= {BEAT_PAGE_ABORT, 1'b0, 24'(clock_fault ? ERR_CLOCK : ERR_SENSOR_RST)};
    else if (fifo_valid && !broken)
      rx_beat <= fifo_beat;
  end

endmodule
