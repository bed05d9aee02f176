// Core side of one side's packet queue: whole packets into the crossing FIFO
//
// Packets from the layer builder pass word by word into the asynchronous
// FIFO toward ft_clk. A bridge reset clears that FIFO under a packet, so when
// the link is seen to drop the rest of the packet is thrown away and the next
// one starts clean. A soft reset request is let through only at a packet
// boundary (quiet). We count the pages that the side's receiver has taken and
// that no page end or error has closed yet, and at the boundary every one of
// them becomes owed an error 9, the open page first and the pages behind it
// with 0 lines, numbered on. The errors stay owed until sent, even when the
// request falls meanwhile.
module host_side_writer
  import guiro_pkg::*;
#(
  parameter bit SIDE = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        link_up,
  input  logic        soft_request,
  output logic        quiet,
  input  logic        page_taken,

  // Packets from the layer builder
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_word,
  input  logic        in_first,

  // Crossing FIFO
  output logic        fifo_valid,
  input  logic        fifo_ready,
  output logic [31:0] fifo_word,

  output logic        packet_queued,
  output logic        soft_page_ended
);

  logic [10:0] remaining;
  logic        remaining_zero;
  logic        remaining_one;
  logic        dropping;
  logic        link_before;
  logic [1:0]  page;
  logic [13:0] lines;
  logic [1:0]  error_step;
  logic        sending_error;
  logic        error_done;
  logic        header_push;

  // Pages taken and not closed, and error 9 packets owed
  logic [2:0]  pages_open;
  logic [2:0]  errors_owed;
  logic        quiet_before;
  logic        owing;
  logic        renumber;

  /* verilator lint_off UNUSEDSIGNAL */
  // Only the kind, page and length of a header matter here
  packet_header_t header;
  /* verilator lint_on UNUSEDSIGNAL */

  assign header = in_word;

  // Error 9, three words. The page and lines are those of the open page, and
  // 0 lines for a page whose start packet was never sent.
  logic [31:0] error_word;

  always_comb begin
    case (error_step)
      2'd0:    error_word = {PKT_ERROR, SIDE, page, lines, 11'd2};
      2'd1:    error_word = 32'(ERR_SOFT_RST);
      default: error_word = {18'd0, lines};
    endcase
  end

  // The units are reset in the cycle after quiet, so from then on the errors
  // are owed even if the request falls before the FIFO has room for them.
  // page_taken is a register in the side, so a page taken in the quiet cycle
  // shows a cycle later, and the count is moved once more then.
  assign quiet         = remaining_zero && !dropping && soft_request;
  assign owing         = quiet || quiet_before;
  assign sending_error = (quiet && pages_open != '0) || errors_owed != '0;
  assign error_done    = sending_error && fifo_ready && error_step == 2'd2 && !(link_before && !link_up);

  // Words of a packet pass as the FIFO takes them. A header waits for the
  // link, so nothing starts while the FIFO is held in reset, and a word that
  // should be a header but is not marked as one is dropped.
  always_comb begin
    in_ready    = 1'b0;
    fifo_valid  = 1'b0;
    fifo_word   = in_word;
    header_push = 1'b0;

    if (dropping) begin
      in_ready = 1'b1;
    end else if (!remaining_zero) begin
      fifo_valid = in_valid;
      in_ready   = fifo_ready;
    end else if (sending_error) begin
      fifo_valid = 1'b1;
      fifo_word  = error_word;
    end else if (in_valid && !in_first) begin
      in_ready = 1'b1;
    end else if (!soft_request && link_up) begin
      fifo_valid  = in_valid;
      in_ready    = fifo_ready;
      header_push = in_valid && fifo_ready;
    end
  end

  // Words left after this cycle. Whether none are left is kept in a flop of
  // its own, worked out without the count's carry chain, because it picks
  // the word that goes into the FIFO's block RAM.
  logic [10:0] remaining_next;
  logic        word_taken;
  logic        zero_next;

  assign remaining_one = remaining == 11'd1;
  assign word_taken    = !remaining_zero && in_valid && in_ready;
  assign zero_next     = header_push ? header.length == '0 : remaining_zero || (remaining_one && word_taken);

  always_comb begin
    remaining_next = remaining;
    if (header_push)
      remaining_next = header.length;
    else if (word_taken)
      remaining_next = remaining - 1'b1;
  end

  // Page counts
  logic       page_closed;
  logic [2:0] owed_next;

  assign page_closed = header_push && (header.kind == PKT_PAGE_END || header.kind == PKT_ERROR);
  assign owed_next   = errors_owed + (owing ? pages_open + 3'(page_taken) : '0) - 3'(error_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pages_open   <= '0;
      errors_owed  <= '0;
      quiet_before <= 1'b0;
      renumber     <= 1'b0;
    end else begin
      quiet_before <= quiet;
      errors_owed  <= owed_next;
      renumber     <= (owing || renumber) && owed_next != '0;
      if (owing)
        pages_open <= '0;
      else
        pages_open <= pages_open + 3'(page_taken) - 3'(page_closed);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining       <= '0;
      remaining_zero  <= 1'b1;
      dropping        <= 1'b0;
      link_before     <= 1'b0;
      page            <= '0;
      lines           <= '0;
      error_step      <= '0;
      packet_queued   <= 1'b0;
      soft_page_ended <= 1'b0;
    end else begin
      link_before     <= link_up;
      packet_queued   <= header_push;
      soft_page_ended <= 1'b0;
      remaining       <= remaining_next;
      remaining_zero  <= zero_next;

      // A link that drops under a packet takes the rest of the packet with it
      if (zero_next)
        dropping <= 1'b0;
      else if (link_before && !link_up)
        dropping <= 1'b1;

      // Page and lines of the next error, moved on by every page that closes
      if (header_push) begin
        case (header.kind)
          PKT_PAGE_START: begin
            page  <= header.page;
            lines <= '0;
          end
          PKT_MASK:
            lines <= lines + 1'b1;
          PKT_PAGE_END, PKT_ERROR: begin
            page  <= header.page + 1'b1;
            lines <= '0;
          end
          default: ;
        endcase
      end

      // Error 9, sent again whole when the link drops under it
      if (link_before && !link_up)
        error_step <= '0;
      else if (sending_error && fifo_ready)
        error_step <= error_step == 2'd2 ? 2'd0 : error_step + 1'b1;

      if (error_done) begin
        page            <= page + 1'b1;
        lines           <= '0;
        soft_page_ended <= 1'b1;
      end

      // The side numbers its pages from 0 again after the reset, once every
      // page of before has had its error
      if ((owing || renumber) && owed_next == '0)
        page <= '0;
    end
  end

endmodule
