// Two-entry write buffer of a context half, with forwarding to its reads
module context_buffer #(
  parameter int WIDTH = 24
) (
  input  logic              clk,
  input  logic              reset,

  // read of this cycle
  input  logic              read_valid,
  input  logic [6:0]        read_slot,
  output logic              hit,
  output logic [WIDTH-1:0]  hit_data,

  // write at allocation
  input  logic              write_valid,
  input  logic [6:0]        write_slot,
  input  logic [WIDTH-1:0]  write_data,
  output logic              write_room,
  output logic              full,

  // memory port
  output logic              sram_enable,
  output logic              sram_write,
  output logic [6:0]        sram_address,
  output logic [63:0]       sram_write_data
);

  logic [1:0]             count;
  logic [1:0][6:0]        slot;
  logic [1:0][WIDTH-1:0]  data;
  logic                   drain;

  assign drain = !read_valid && count != 2'd0;
  assign full = count == 2'd2;
  assign write_room = !full || !read_valid;

  // memory port, reads first
  assign sram_enable = read_valid || drain;
  assign sram_write = !read_valid;
  assign sram_address = read_valid ? read_slot : slot[0];
  assign sram_write_data = 64'(data[0]);

  // forwarding, newest first
  always_comb begin
    hit = 1'b0;
    hit_data = data[0];
    if (count != 2'd0 && slot[0] == read_slot) begin
      hit = 1'b1;
    end
    if (count == 2'd2 && slot[1] == read_slot) begin
      hit = 1'b1;
      hit_data = data[1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
    end else begin
      count <= count + {1'b0, write_valid} - {1'b0, drain};
    end
  end

  always_ff @(posedge clk) begin
    if (drain) begin
      slot[0] <= slot[1];
      data[0] <= data[1];
    end
    if (write_valid) begin
      if (count == 2'd0 || (count == 2'd1 && drain)) begin
        slot[0] <= write_slot;
        data[0] <= write_data;
      end else begin
        slot[1] <= write_slot;
        data[1] <= write_data;
      end
    end
  end

  // invariants
  // The flag holds the checks off until the first reset has acted, because
  // flops start at random values. It has no load in the netlist.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
    if (checking && !reset) begin
      assert (!(write_valid && !write_room))
        else $error("context write into a full buffer");
    end
  end

endmodule
