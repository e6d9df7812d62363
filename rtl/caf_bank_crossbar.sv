// Read and write crossbars between the butterfly lanes and the spectrum banks.
//
// Read addresses are registered at the bank pins, and the captured read data
// is steered to the lanes three clocks later. Write words are chosen from the
// butterfly results, the load word or zero, and registered at the bank pins
// together with their headroom bits for the next stage's shift.
module caf_bank_crossbar #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // read commands
  input  logic [3:0]             read_enable,
  input  logic [3:0][7:0]        read_address,
  input  logic [LANES-1:0][1:0]  read_bank,

  // lanes
  output logic [LANES-1:0][31:0] lane_read_data,
  input  logic [LANES-1:0][31:0] lane_write_data,

  // load word
  input  logic [31:0]            load_data,

  // write commands
  input  logic [3:0]             write_enable,
  input  logic [3:0][7:0]        write_address,
  input  logic [3:0][LANES:0]    write_select,
  output logic [1:0]             write_headroom,

  // bank pins
  output logic [3:0]             bank_read_enable,
  output logic [3:0][7:0]        bank_read_address,
  input  logic [3:0][31:0]       bank_read_data,
  output logic [3:0]             bank_write_enable,
  output logic [3:0][7:0]        bank_write_address,
  output logic [3:0][31:0]       bank_write_data
);

  // bank read registers
  logic [2:0][LANES-1:0][1:0] read_bank_delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read_enable <= 4'd0;
    end else begin
      bank_read_enable <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    bank_read_address <= read_address;
    read_bank_delayed <= {read_bank_delayed[1:0], read_bank};
  end

  // read crossbar
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_read_data[lane] <= bank_read_data[read_bank_delayed[2][lane]];
    end
  end

  // load word, one clock behind its write command
  logic [31:0] load_word;
  logic [31:0] load_word_aligned;

  always_ff @(posedge clk) begin
    load_word <= load_data;
    load_word_aligned <= load_word;
  end

  // write crossbar
  logic [3:0][31:0] write_data_next;
  logic [1:0]       headroom_next;

  always_comb begin
    headroom_next = 2'd0;
    for (int bank = 0; bank < 4; bank++) begin
      write_data_next[bank] = {32{write_select[bank][LANES]}} & load_word_aligned;
      for (int lane = 0; lane < LANES; lane++) begin
        write_data_next[bank] = write_data_next[bank] | ({32{write_select[bank][lane]}} & lane_write_data[lane]);
      end
      if (write_enable[bank]) begin
        headroom_next[1] = headroom_next[1]
                         | (write_data_next[bank][31] ^ write_data_next[bank][30])
                         | (write_data_next[bank][15] ^ write_data_next[bank][14]);
        headroom_next[0] = headroom_next[0]
                         | (write_data_next[bank][31] ^ write_data_next[bank][29])
                         | (write_data_next[bank][15] ^ write_data_next[bank][13]);
      end
    end
  end

  // bank write registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write_enable <= 4'd0;
      write_headroom <= 2'd0;
    end else begin
      bank_write_enable <= write_enable;
      write_headroom <= headroom_next;
    end
  end

  always_ff @(posedge clk) begin
    bank_write_address <= write_address;
    bank_write_data <= write_data_next;
  end

endmodule
