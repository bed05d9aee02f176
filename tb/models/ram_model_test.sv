// Checks of the block RAM model's collisions, under Icarus and Verilator
`timescale 1ns / 1ps

module ram_model_test;
  logic clock_a = 1'b0, clock_b = 1'b0;

  // Two nets with the same edges, like two clocks of one VCO at a shared edge
  always #5 clock_a = !clock_a;
  always #5 clock_b = !clock_b;

  logic [9:0]  write_address, read_address;
  logic        write_enable;
  logic [17:0] write_data;
  logic [17:0] plain_out, register_out, swapped_out;
  int          errors = 0;

  // One RAM without and one with the output register, written on port A and
  // read on port B, and one the other way round
  for (genvar index = 0; index < 3; index++) begin : g_ram
    logic [17:0] a_out, b_out;
    logic [9:0]  a_address, b_address;
    logic        writer_a;

    assign writer_a  = index != 2;
    assign a_address = writer_a ? write_address : read_address;
    assign b_address = writer_a ? read_address : write_address;

    DP16KD #(.DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .REGMODE_A(index == 1 ? "OUTREG" : "NOREG"),
             .REGMODE_B(index == 1 ? "OUTREG" : "NOREG")) memory (
      .CLKA(clock_a), .CEA(1'b1), .OCEA(1'b1), .WEA(writer_a && write_enable), .RSTA(1'b0),
      .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
      .CLKB(clock_b), .CEB(1'b1), .OCEB(1'b1), .WEB(!writer_a && write_enable), .RSTB(1'b0),
      .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
      .ADA13(a_address[9]), .ADA12(a_address[8]), .ADA11(a_address[7]),
      .ADA10(a_address[6]), .ADA9(a_address[5]), .ADA8(a_address[4]),
      .ADA7(a_address[3]), .ADA6(a_address[2]), .ADA5(a_address[1]),
      .ADA4(a_address[0]), .ADA3(1'b0), .ADA2(1'b0), .ADA1(1'b1), .ADA0(1'b1),
      .ADB13(b_address[9]), .ADB12(b_address[8]), .ADB11(b_address[7]),
      .ADB10(b_address[6]), .ADB9(b_address[5]), .ADB8(b_address[4]),
      .ADB7(b_address[3]), .ADB6(b_address[2]), .ADB5(b_address[1]),
      .ADB4(b_address[0]), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b1), .ADB0(1'b1),
      .DIA17(write_data[17]), .DIA16(write_data[16]), .DIA15(write_data[15]), .DIA14(write_data[14]),
      .DIA13(write_data[13]), .DIA12(write_data[12]), .DIA11(write_data[11]), .DIA10(write_data[10]),
      .DIA9(write_data[9]), .DIA8(write_data[8]), .DIA7(write_data[7]), .DIA6(write_data[6]),
      .DIA5(write_data[5]), .DIA4(write_data[4]), .DIA3(write_data[3]), .DIA2(write_data[2]),
      .DIA1(write_data[1]), .DIA0(write_data[0]),
      .DIB17(write_data[17]), .DIB16(write_data[16]), .DIB15(write_data[15]), .DIB14(write_data[14]),
      .DIB13(write_data[13]), .DIB12(write_data[12]), .DIB11(write_data[11]), .DIB10(write_data[10]),
      .DIB9(write_data[9]), .DIB8(write_data[8]), .DIB7(write_data[7]), .DIB6(write_data[6]),
      .DIB5(write_data[5]), .DIB4(write_data[4]), .DIB3(write_data[3]), .DIB2(write_data[2]),
      .DIB1(write_data[1]), .DIB0(write_data[0]),
      .DOA17(a_out[17]), .DOA16(a_out[16]), .DOA15(a_out[15]), .DOA14(a_out[14]), .DOA13(a_out[13]),
      .DOA12(a_out[12]), .DOA11(a_out[11]), .DOA10(a_out[10]), .DOA9(a_out[9]), .DOA8(a_out[8]),
      .DOA7(a_out[7]), .DOA6(a_out[6]), .DOA5(a_out[5]), .DOA4(a_out[4]), .DOA3(a_out[3]),
      .DOA2(a_out[2]), .DOA1(a_out[1]), .DOA0(a_out[0]),
      .DOB17(b_out[17]), .DOB16(b_out[16]), .DOB15(b_out[15]), .DOB14(b_out[14]), .DOB13(b_out[13]),
      .DOB12(b_out[12]), .DOB11(b_out[11]), .DOB10(b_out[10]), .DOB9(b_out[9]), .DOB8(b_out[8]),
      .DOB7(b_out[7]), .DOB6(b_out[6]), .DOB5(b_out[5]), .DOB4(b_out[4]), .DOB3(b_out[3]),
      .DOB2(b_out[2]), .DOB1(b_out[1]), .DOB0(b_out[0])
    );
  end

  assign plain_out    = g_ram[0].b_out;
  assign register_out = g_ram[1].b_out;
  assign swapped_out  = g_ram[2].a_out;

  // The undefined word reads as all ones (+ram_collision_ones), because a
  // two-state simulator reads it as zeros
  task automatic expect_word(input string what, input logic [17:0] seen, input logic [17:0] wanted);
    if (seen !== wanted) begin
      $display("ram_model_test: %s is %h, expected %h", what, seen, wanted);
      errors++;
    end
  endtask

  // One cycle: the write and read of the next edge
  task automatic cycle(input logic write, input logic [9:0] write_word, input logic [17:0] data,
                       input logic [9:0] read_word);
    write_enable  = write;
    write_address = write_word;
    write_data    = data;
    read_address  = read_word;
    @(negedge clock_a);
  endtask

  initial begin
    @(negedge clock_a);
    cycle(1'b1, 10'd5, 18'h00155, 10'd9);
    cycle(1'b1, 10'd6, 18'h000aa, 10'd9);

    // A read of word 5, then a write of word 5 that meets a read of it
    cycle(1'b0, 10'd0, 18'h0, 10'd5);
    expect_word("plain read of word 5", plain_out, 18'h00155);
    expect_word("read of word 5 on port A", swapped_out, 18'h00155);
    cycle(1'b1, 10'd5, 18'h00033, 10'd5);
    expect_word("read that meets a write", plain_out, 18'h3ffff);
    expect_word("port A read that meets a port B write", swapped_out, 18'h3ffff);
    expect_word("output register behind a read before a collision", register_out, 18'h00155);
    cycle(1'b0, 10'd0, 18'h0, 10'd6);
    expect_word("output register behind a collision", register_out, 18'h3ffff);
    expect_word("read after the collision", plain_out, 18'h000aa);

    // A write beside a read of another word
    cycle(1'b1, 10'd7, 18'h00011, 10'd5);
    expect_word("read beside a write", plain_out, 18'h00033);
    expect_word("output register after the collision", register_out, 18'h000aa);
    cycle(1'b0, 10'd0, 18'h0, 10'd7);
    expect_word("output register beside a write", register_out, 18'h00033);
    expect_word("read of the word written", plain_out, 18'h00011);

    if (errors == 0)
      $display("ram_model_test: PASS");
    else
      $display("ram_model_test: FAIL, %0d errors", errors);
    $finish;
  end
endmodule
