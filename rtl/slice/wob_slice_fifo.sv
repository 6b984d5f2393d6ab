// ----------------------------------------------------------------------
// wob_slice_fifo.sv  Flip-flop FIFO of entry numbers
// ----------------------------------------------------------------------

module wob_slice_fifo #(
  parameter int DEPTH  = 32,
  parameter int WIDTH  = 8,
  parameter bit FILLED = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + POINTER_BITS'(1);
  endfunction

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
    end else begin
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
    end
  end

  // Storage, holding 0 to DEPTH-1 after reset when filled
  always_ff @(posedge clk) begin
    if (FILLED && !rst_n) begin
      for (int index = 0; index < DEPTH; index++) begin
        storage[index] <= WIDTH'(index);
      end
    end else if (push) begin
      storage[write_pointer] <= push_data;
    end
  end

  assign head = storage[read_pointer];

endmodule
