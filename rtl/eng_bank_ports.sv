// Bank port arbitration and the read and write registers in front of the block store.
module eng_bank_ports #(
  parameter int ENTRIES = 3
) (
  input  logic             clk,
  input  logic             rst,

  input  logic [7:0]       issue_read_enable,
  input  logic [7:0][5:0]  issue_read_address,
  input  logic [7:0]       output_read_enable,
  input  logic [7:0][5:0]  output_read_address,

  input  logic [7:0]       filter_reserved,
  input  logic [7:0]       filter_write_enable,
  input  logic [8*6-1:0]   filter_write_address,
  input  logic [8*128-1:0] filter_write_data,

  input  logic             above_valid,
  input  logic [2:0]       above_bank,
  input  logic [5:0]       above_address,
  input  logic [127:0]     above_data,
  output logic             above_grant,

  input  logic [ENTRIES-1:0]        input_low_valid,
  input  logic [ENTRIES-1:0][2:0]   input_low_bank,
  input  logic [ENTRIES-1:0]        input_high_valid,
  input  logic [ENTRIES-1:0][2:0]   input_high_bank,
  input  logic [ENTRIES-1:0][5:0]   input_address,
  input  logic [ENTRIES-1:0][255:0] input_data,
  output logic [ENTRIES-1:0]        input_low_grant,
  output logic [ENTRIES-1:0]        input_high_grant,

  output logic [7:0]       store_read_enable,
  output logic [8*6-1:0]   store_read_address,
  output logic [7:0]       store_write_enable,
  output logic [8*6-1:0]   store_write_address,
  output logic [8*128-1:0] store_write_data
);

  // WRITE ARBITRATION
  // Filter results hold their banks from issue, above blocks take the free
  // banks next and buffered input blocks last, oldest first. Left blocks of
  // input pairs always sit in even banks and right blocks in odd banks.
  logic [7:0]       taken;
  logic [7:0]       write_enable_next;
  logic [8*6-1:0]   write_address_next;
  logic [8*128-1:0] write_data_next;

  assign above_grant = above_valid && !filter_reserved[above_bank];

  // An input block gets its bank when the bank is not taken by a result or
  // an above block and no older entry asks for the same bank. The compares
  // run side by side, to keep the grants shallow.
  always_comb begin
    taken = filter_reserved;
    if (above_grant) begin
      taken[above_bank] = 1'b1;
    end
    for (int i = 0; i < ENTRIES; i++) begin
      input_low_grant[i] = input_low_valid[i] && !taken[input_low_bank[i]];
      input_high_grant[i] = input_high_valid[i] && !taken[input_high_bank[i]];
      for (int j = 0; j < i; j++) begin
        if (input_low_valid[j] && input_low_bank[j] == input_low_bank[i]) begin
          input_low_grant[i] = 1'b0;
        end
        if (input_high_valid[j] && input_high_bank[j] == input_high_bank[i]) begin
          input_high_grant[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      write_enable_next[b] = filter_write_enable[b];
      write_address_next[6*b +: 6] = filter_write_address[6*b +: 6];
      write_data_next[128*b +: 128] = filter_write_data[128*b +: 128];
      if (!filter_reserved[b]) begin
        if (above_grant && above_bank == 3'(b)) begin
          write_enable_next[b] = 1'b1;
          write_address_next[6*b +: 6] = above_address;
          write_data_next[128*b +: 128] = above_data;
        end else begin
          for (int i = ENTRIES - 1; i >= 0; i--) begin
            if (b % 2 == 0 && input_low_grant[i] && input_low_bank[i] == 3'(b)) begin
              write_enable_next[b] = 1'b1;
              write_address_next[6*b +: 6] = input_address[i];
              write_data_next[128*b +: 128] = input_data[i][127:0];
            end
            if (b % 2 == 1 && input_high_grant[i] && input_high_bank[i] == 3'(b)) begin
              write_enable_next[b] = 1'b1;
              write_address_next[6*b +: 6] = input_address[i];
              write_data_next[128*b +: 128] = input_data[i][255:128];
            end
          end
        end
      end
    end
  end

  // STORE REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      store_read_enable <= '0;
      store_write_enable <= '0;
    end else begin
      store_read_enable <= issue_read_enable | output_read_enable;
      store_write_enable <= write_enable_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      store_read_address[6*b +: 6] <= issue_read_enable[b] ? issue_read_address[b] : output_read_address[b];
    end
    store_write_address <= write_address_next;
    store_write_data <= write_data_next;
  end

  // CHECKS
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      read_port_single: assert ((issue_read_enable & output_read_enable) == 8'd0);
      write_reservation_exact: assert (filter_write_enable == filter_reserved);
      for (int i = 0; i < ENTRIES; i++) begin
        assert (!input_low_valid[i] || !input_low_bank[i][0]);
        assert (!input_high_valid[i] || input_high_bank[i][0]);
      end
    end
  end

endmodule
