// Radix-4 Booth partial product of one coefficient digit.
module dcg_booth_row
  import dcg_pkg::*;
(
  input  logic [2:0]              digit,         // coefficient bits 2k+1, 2k, 2k-1
  input  logic [SAMPLE_WIDTH-1:0] multiplicand,
  output logic [SAMPLE_WIDTH:0]   row,
  output logic                    negative
);

  logic                  single;
  logic                  double;
  logic [SAMPLE_WIDTH:0] selected;
  logic [SAMPLE_WIDTH:0] inverted;

  assign single = digit[1] ^ digit[0];
  assign double = (digit[2] & !digit[1] & !digit[0]) | (!digit[2] & digit[1] & digit[0]);
  assign negative = digit[2];

  always_comb begin
    if (single) begin
      selected = {multiplicand[SAMPLE_WIDTH-1], multiplicand};
    end else if (double) begin
      selected = {multiplicand, 1'b0};
    end else begin
      selected = '0;
    end
  end

  assign inverted = selected ^ {(SAMPLE_WIDTH+1){negative}};

  // Flip the sign bit so the row needs no sign extension. The constant row removes the 2^16 this adds.
  assign row = {!inverted[SAMPLE_WIDTH], inverted[SAMPLE_WIDTH-1:0]};

endmodule
