// Block RAM FIFO with its oldest entry in a register
module component_fifo #(
  parameter int DEPTH = 1024,
  parameter int WIDTH = 118,
  parameter int TAG   = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  output logic                   overflow,
  output logic [$clog2(DEPTH):0] level,

  input  logic                   pop,
  output logic                   head_valid,
  output logic [WIDTH-1:0]       head,
  output logic [TAG-1:0]         head_tag
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);

  logic [ADDRESS_BITS-1:0] write_pointer, read_pointer;
  logic [ADDRESS_BITS:0]   stored;
  logic                    reading;
  logic [WIDTH-1:0]        read_data;
  (* ram_style = "logic" *)
  logic [WIDTH-1:0]        queue [4];
  logic [2:0]              queued;
  logic [1:0]              queue_first, queue_last;

  // Storage
  logic accept, fetch;
  assign accept = push && !stored[ADDRESS_BITS];
  assign overflow = push && stored[ADDRESS_BITS];

  component_ram #(.DEPTH(DEPTH), .WIDTH(WIDTH)) storage (
    .clk,
    .write_enable (accept),
    .write_address(write_pointer),
    .write_data   (push_data),
    .read_enable  (fetch),
    .read_address (read_pointer),
    .read_data
  );

  // Keep up to four entries in registers, counting the read in flight
  logic [2:0] after_pop;
  assign after_pop = queued - 3'(pop && queued != 3'd0);
  assign fetch = stored != '0 && (after_pop + 3'(reading)) < 3'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      reading       <= 1'b0;
      queued        <= '0;
      queue_first   <= '0;
      queue_last    <= '0;
    end else begin
      if (accept) write_pointer <= write_pointer + 1'b1;
      if (fetch) read_pointer <= read_pointer + 1'b1;
      stored  <= stored + (ADDRESS_BITS+1)'(accept) - (ADDRESS_BITS+1)'(fetch);
      reading <= fetch;
      queued  <= after_pop + 3'(reading);
      if (pop && queued != 3'd0) queue_first <= queue_first + 1'b1;
      if (reading) queue_last <= queue_last + 1'b1;
    end
  end

  // Output queue, a ring of four
  always_ff @(posedge clk) begin
    if (reading) queue[queue_last] <= read_data;
  end

  // Head valid and the top TAG bits of the head (the entry kind), registered.
  // The controller decides on them in the same cycle as it pops, and through
  // the ring's select they were too slow for its clock enables.
  logic [TAG-1:0] second_tag;
  logic           popping;
  assign second_tag = queue[queue_first + 2'd1][WIDTH-1 -: TAG];
  assign popping    = pop && queued != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) head_valid <= 1'b0;
    else head_valid <= after_pop + 3'(reading) != 3'd0;
  end

  always_ff @(posedge clk) begin
    if (popping && after_pop != 3'd0) head_tag <= second_tag;
    else if (popping || queued == 3'd0) head_tag <= read_data[WIDTH-1 -: TAG];
  end

  assign head         = queue[queue_first];
  assign level        = stored + (ADDRESS_BITS+1)'(reading) + (ADDRESS_BITS+1)'(queued);

endmodule
