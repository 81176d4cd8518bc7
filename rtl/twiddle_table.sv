// Twiddle table

module twiddle_table (
  input  logic           clk,
  input  logic [10:0]    exponent,
  input  logic           unity,
  output logic [2:0][7:0] real_digits,
  output logic [2:0][7:0] imag_digits
);

`include "twiddle_rom.svh"

  // Radix-4 Booth digits of a twiddle part: [0] magnitude one, [1] magnitude two, [2] negative
  function automatic logic [2:0][7:0] booth_digits(input logic [15:0] value);
    logic [16:0] extended;
    logic [2:0]  triple;
    extended = {value, 1'b0};
    for (int i = 0; i < 8; i++) begin
      triple = extended[2 * i +: 3];
      booth_digits[0][i] = triple[1] ^ triple[0];
      booth_digits[1][i] = (triple == 3'b100) | (triple == 3'b011);
      booth_digits[2][i] = triple[2];
    end
  endfunction

  // Fold the exponent into the first octant
  logic [8:0]  index;
  logic [2:0]  index_octant;

  always_ff @(posedge clk) begin
    index <= exponent[8] ? 9'd256 - {1'b0, exponent[7:0]} : {1'b0, exponent[7:0]};
    index_octant <= exponent[10:8];
  end

  // Look up both magnitudes
  logic [2:0]  octant;
  logic [14:0] cosine;
  logic [14:0] sine;

  always_ff @(posedge clk) begin
    octant <= index_octant;
    cosine <= TWIDDLE_COS_TABLE[index][14:0];
    sine <= TWIDDLE_SIN_TABLE[index][14:0];
  end

  // Swap and negate by octant; the imaginary part is the negated sine
  logic        swap;
  logic        negate_real;
  logic        negate_imag;
  logic [15:0] real_magnitude;
  logic [15:0] imag_magnitude;
  logic [15:0] twiddle_real;
  logic [15:0] twiddle_imag;

  assign swap = octant[0] ^ octant[1];
  assign negate_real = octant[2] ^ octant[1];
  assign negate_imag = ~octant[2];
  assign real_magnitude = {1'b0, swap ? sine : cosine};
  assign imag_magnitude = {1'b0, swap ? cosine : sine};
  assign twiddle_real = negate_real ? -real_magnitude : real_magnitude;
  assign twiddle_imag = negate_imag ? -imag_magnitude : imag_magnitude;

  // Encode for the multipliers; unity stands for 2^14, which the radix-2 pass uses
  always_ff @(posedge clk) begin
    if (unity) begin
      real_digits <= booth_digits(16'h4000);
      imag_digits <= booth_digits(16'h0000);
    end else begin
      real_digits <= booth_digits(twiddle_real);
      imag_digits <= booth_digits(twiddle_imag);
    end
  end

endmodule
