// DFT basis for the estimator lanes, one generator for each (carrier, neighbor) group of a pass.
// Each generator walks the phase index x = (m * d) mod 200 with a phase accumulator and a step
// accumulator, so no multiplier is needed: the forward phase adds d for every pilot, the back phase
// adds m for every tap and moves the row start by d0 for every pilot. C(x) and S(x) leave three
// cycles after the op, with S negated in the back phase so that the lanes multiply by exp(-j x).
module basis_gen #(
  parameter int GROUPS = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    enable,
  input  logic                    start,
  input  logic                    back,
  input  logic                    pass_first,
  input  logic                    inner_last,
  input  logic                    phase_last,
  input  logic [GROUPS-1:0][7:0]  window,
  output logic [GROUPS-1:0][15:0] cosine,
  output logic [GROUPS-1:0][15:0] sine
);

  import datca_tables_pkg::*;

  function automatic logic [7:0] add_mod200(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum >= 9'd200)
      sum = sum - 9'd200;
    return sum[7:0];
  endfunction

  function automatic logic [14:0] quarter_wave(input logic [5:0] index);
    logic [14:0] value;
    value = '0;
    for (int i = 0; i < 50; i++) begin
      if (index == 6'(i))
        value = QUARTER_WAVE[i];
    end
    return value;
  endfunction

  logic basis_clock;

  clock_gate u_basis_gate (
    .clk         (clk),
    .enable      (enable | ~rst_n),
    .test_enable (scan_en),
    .gclk        (basis_clock)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : group

    // d0 mod 200, a negative window wraps onto 72 .. 199 in the 8-bit sum
    logic [7:0] window_offset;
    logic [7:0] row_offset;

    assign window_offset = window[g][7] ? window[g] + 8'd200 : window[g];

    // The window follows the pass counter, so this copy is one cycle late at a pass start. Only the
    // back phase reads it, 3200 cycles later.
    always_ff @(posedge basis_clock) begin
      row_offset <= window_offset;
    end

    // phase and step accumulators
    logic [7:0] phase;
    logic [7:0] step;
    logic [7:0] row;

    always_ff @(posedge basis_clock) begin
      if (start) begin
        phase <= '0;
      end else if (!back) begin
        if (phase_last) begin
          phase <= '0;
          step <= '0;
          row <= '0;
        end else if (inner_last) begin
          phase <= '0;
          step <= add_mod200(step, 8'd1);
        end else if (pass_first) begin
          phase <= window_offset;
          step <= window_offset;
        end else begin
          phase <= add_mod200(phase, step);
        end
      end else begin
        if (phase_last) begin
          phase <= '0;
        end else if (inner_last) begin
          phase <= add_mod200(row, row_offset);
          row <= add_mod200(row, row_offset);
          step <= add_mod200(step, 8'd1);
        end else begin
          phase <= add_mod200(phase, step);
        end
      end
    end

    // quarter-wave fold
    logic [6:0] half;
    logic       upper_half;
    logic [5:0] cosine_index;
    logic       cosine_negative;
    logic [5:0] sine_index;
    logic       sine_negative;

    assign upper_half = phase >= 8'd100;
    assign half = upper_half ? 7'(phase - 8'd100) : phase[6:0];

    always_ff @(posedge basis_clock) begin
      if (half <= 7'd50) begin
        cosine_index <= half[5:0];
        sine_index <= 6'(7'd50 - half);
      end else begin
        cosine_index <= 6'(7'd100 - half);
        sine_index <= 6'(half - 7'd50);
      end
      cosine_negative <= upper_half ^ (half > 7'd50);
      sine_negative <= upper_half ^ back;
    end

    // table, index 50 reads as zero
    logic [14:0] cosine_magnitude;
    logic        cosine_sign;
    logic [14:0] sine_magnitude;
    logic        sine_sign;

    always_ff @(posedge basis_clock) begin
      cosine_magnitude <= quarter_wave(cosine_index);
      cosine_sign <= cosine_negative;
      sine_magnitude <= quarter_wave(sine_index);
      sine_sign <= sine_negative;
    end

    // signed coefficients
    always_ff @(posedge basis_clock) begin
      cosine[g] <= cosine_sign ? -{1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};
      sine[g] <= sine_sign ? -{1'b0, sine_magnitude} : {1'b0, sine_magnitude};
    end

  end

endmodule
