// =============================================================================
// pp_skid.sv — two-word buffer with a registered ready
// =============================================================================

module pp_skid #(
  parameter int WIDTH = 74
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             room,

  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] data
);

  logic [WIDTH-1:0] slots [2];
  logic             write_slot, read_slot;
  logic [1:0]       count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slots[0]   <= '0;
      slots[1]   <= '0;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      count      <= '0;
    end else begin
      if (push) begin
        slots[write_slot] <= push_data;
        write_slot        <= !write_slot;
      end
      if (pop) read_slot <= !read_slot;
      count <= count + 2'(push) - 2'(pop);
    end
  end

  assign room  = count != 2'd2;
  assign valid = count != 2'd0;
  assign data  = slots[read_slot];

endmodule
