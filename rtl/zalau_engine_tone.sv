module zalau_engine_tone (
  input  logic        clk,
  input  logic        advance,
  input  logic        restart,
  input  logic [15:0] frequency,
  output logic [14:0] cosine_magnitude,
  output logic [14:0] sine_magnitude,
  output logic        cosine_negative,
  output logic        sine_negative
);

  logic [15:0] phase;
  logic [9:0]  table_phase;
  logic [8:0]  remainder;
  logic [8:0]  complement;
  logic [8:0]  cosine_index;
  logic [8:0]  sine_index;
  logic        cosine_index_negative;
  logic        sine_index_negative;
  logic [14:0] cosine_lookup;
  logic [14:0] sine_lookup;

  // phase accumulator
  always_ff @(posedge clk) begin
    if (advance) begin
      if (restart) begin
        phase <= 16'd0;
      end else begin
        phase <= phase + frequency;
      end
    end
  end

  // table index and quadrant
  assign table_phase = phase[15:6] + 10'(phase[5]);
  assign remainder = {1'b0, table_phase[7:0]};
  assign complement = 9'd256 - remainder;

  always_ff @(posedge clk) begin
    if (table_phase[8]) begin
      cosine_index <= complement;
      sine_index <= remainder;
    end else begin
      cosine_index <= remainder;
      sine_index <= complement;
    end
    cosine_index_negative <= table_phase[9] ^ table_phase[8];
    sine_index_negative <= table_phase[9];
  end

  // quarter-wave lookup
  zalau_cosine_table cosine_table (
    .index (cosine_index),
    .value (cosine_lookup)
  );

  zalau_cosine_table sine_table (
    .index (sine_index),
    .value (sine_lookup)
  );

  always_ff @(posedge clk) begin
    cosine_magnitude <= cosine_lookup;
    sine_magnitude <= sine_lookup;
    cosine_negative <= cosine_index_negative;
    sine_negative <= sine_index_negative;
  end

endmodule
