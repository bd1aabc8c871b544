// Output queue of 16 entries whose head is the output register itself.
// Entries wait in a small register file behind the head; out_ready is the
// load enable of the head register, so a transfer never costs a cycle.
// The writer must hold a credit for every entry it pushes.
module output_queue #(
  parameter int WIDTH = 149
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int STORE = 15;
  localparam int INDEX_BITS = 4;
  localparam int COUNT_BITS = 4;

  logic [STORE-1:0][WIDTH-1:0] store;
  logic [INDEX_BITS-1:0]       write_index;
  logic [INDEX_BITS-1:0]       read_index;
  logic [COUNT_BITS-1:0]       store_count;
  logic                        store_busy;
  logic                        head_free;
  logic                        head_load;
  logic                        store_pop;
  logic                        store_push;
  logic                        head_clk;

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    return (index == INDEX_BITS'(STORE - 1)) ? '0 : index + 1'b1;
  endfunction

  assign store_busy = store_count != '0;
  assign head_free = ~out_valid | out_ready;
  assign head_load = head_free & (store_busy | in_valid);
  assign store_pop = head_free & store_busy;
  assign store_push = in_valid & ~(head_free & ~store_busy);

  // head register
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  logic [WIDTH-1:0] store_head;

  always_comb begin
    store_head = '0;
    for (int i = 0; i < STORE; i++) begin
      store_head = store_head | ({WIDTH{read_index == INDEX_BITS'(i)}} & store[i]);
    end
  end

  always_ff @(posedge head_clk) begin
    out_data <= store_busy ? store_head : in_data;
  end

  // entries behind the head
  for (genvar i = 0; i < STORE; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((store_push & (write_index == INDEX_BITS'(i))) | ~rst_n),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= in_data;
    end

    assign store[i] = entry;
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      write_index <= '0;
      read_index <= '0;
      store_count <= '0;
    end else begin
      if (head_free) begin
        out_valid <= store_busy | in_valid;
      end
      if (store_push) begin
        write_index <= next_index(write_index);
      end
      if (store_pop) begin
        read_index <= next_index(read_index);
      end
      if (store_push & ~store_pop) begin
        store_count <= store_count + 1'b1;
      end else if (store_pop & ~store_push) begin
        store_count <= store_count - 1'b1;
      end
    end
  end

  // The writer's credit must keep the register file from overflowing.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(store_push & ~store_pop & (store_count == COUNT_BITS'(STORE))));
    end
  end

endmodule
