`timescale 1ns / 1ps

// Ring node of another searcher, with sixteen plain registers
module srch_tb_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  position,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic [15:0] out_data
);

  logic        held_valid;
  logic [15:0] held_data;
  logic        expect_data;
  logic        addressed;
  logic        reading;
  logic [3:0]  address;
  logic [15:0] registers [16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_data <= 16'h0000;
      out_valid <= 1'b0;
      out_data <= 16'h0000;
      expect_data <= 1'b0;
      addressed <= 1'b0;
      reading <= 1'b0;
      address <= 4'h0;
      for (int index = 0; index < 16; index++)
        registers[index] <= 16'(4096 * position + index);
    end else begin
      held_valid <= in_valid;
      held_data <= in_data;
      out_valid <= held_valid;
      out_data <= held_data;
      if (!held_valid) begin
        expect_data <= 1'b0;
      end else if (expect_data) begin
        expect_data <= 1'b0;
        if (addressed && reading)
          out_data <= registers[address];
        if (addressed && !reading)
          registers[address] <= held_data;
      end else if (held_data[15] && in_valid) begin
        expect_data <= 1'b1;
        addressed <= held_data[13:12] == 2'd0;
        reading <= !held_data[14];
        address <= held_data[3:0];
        out_data <= {held_data[15:14], held_data[13:12] - 2'd1, held_data[11:0]};
      end
    end
  end

endmodule
