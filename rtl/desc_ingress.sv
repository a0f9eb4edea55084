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
  logic              second_ring_full;
  logic              write_second;

  assign desc_ready = ready_flag && !reset;
  assign accept = desc_valid && desc_ready;

  // ring levels
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      ring_level[r] = write_pointer[r] - read_pointer[r];
    end
  end

  // The younger entry goes ahead of the older one when the older one's ring
  // is full and the younger one is for another ring with room, so that a full
  // ring holds up only its own descriptors.
  assign head_ring_full = ring_level[entry[0][2:0]][8];
  assign second_ring_full = ring_level[entry[1][2:0]][8];
  assign write_second = count == 2'd2
                     && head_ring_full
                     && entry[1][2:0] != entry[0][2:0]
                     && !second_ring_full;

  assign ring_write_valid = count != 2'd0 && (!head_ring_full || write_second);
  assign ring_write_ring = write_second ? entry[1][2:0] : entry[0][2:0];
  assign ring_write_address = write_pointer[ring_write_ring][7:0];
  assign ring_write_data = write_second ? entry[1] : entry[0];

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

  // The older entry stays in place when the younger one is written.
  always_ff @(posedge clk) begin
    if (ring_write_valid && !write_second) begin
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
