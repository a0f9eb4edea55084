// Descriptor input buffer and ring writes
module desc_ingress (
  input  logic             clk,
  input  logic             reset,

  input  logic             desc_valid,
  output logic             desc_ready,
  input  logic [127:0]     desc_data,

  input  logic [7:0][8:0]  read_pointer,
  output logic [7:0][8:0]  write_pointer,
  output logic [7:0][8:0]  ring_level,

  output logic             ring_write_valid,
  output logic [2:0]       ring_write_ring,
  output logic [7:0]       ring_write_address,
  output logic [127:0]     ring_write_data
);

  logic [1:0]        count;
  logic [1:0][127:0] entry;
  logic              ready_flag;
  logic              accept;
  logic              head_ring_full;

  assign desc_ready = ready_flag && !reset;
  assign accept = desc_valid && desc_ready;

  // ring levels and the full check of the head's ring
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      ring_level[r] = write_pointer[r] - read_pointer[r];
    end
  end

  assign ring_write_ring = entry[0][2:0];
  assign head_ring_full = ring_level[ring_write_ring][8];
  assign ring_write_valid = count != 2'd0 && !head_ring_full;
  assign ring_write_address = write_pointer[ring_write_ring][7:0];
  assign ring_write_data = entry[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
      ready_flag <= 1'b1;
      write_pointer <= '0;
    end else begin
      logic [1:0] count_next;
      count_next = count + {1'b0, accept} - {1'b0, ring_write_valid};
      count <= count_next;
      ready_flag <= count_next != 2'd2;
      if (ring_write_valid) begin
        write_pointer[ring_write_ring] <= write_pointer[ring_write_ring] + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ring_write_valid) begin
      entry[0] <= entry[1];
    end
    if (accept) begin
      if (count == 2'd0 || (count == 2'd1 && ring_write_valid)) begin
        entry[0] <= desc_data;
      end else begin
        entry[1] <= desc_data;
      end
    end
  end

endmodule
