// APB master for the testbench
`timescale 1ns/1ps
module caf_apb_master (
  input               clk,
  input               rst_n,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input        [31:0] prdata,
  input               pready,
  input               pslverr
);

  // Drive skew after the rising edge, so that the block samples stable inputs.
  localparam realtime SKEW = 1.0;

  // Polls longer than this many clock cycles end the transfer as hung.
  int unsigned timeout_cycles = 4000;

  // When set, an asserted rst_n ends the transfer at once, as for a master
  // that shares the slave's reset. When clear, the master waits through it.
  bit abort_on_reset = 0;

  // Transfer log
  int unsigned transfers = 0;
  int unsigned errors = 0;
  int unsigned hung = 0;
  realtime last_end = -1.0;
  realtime setup_time = 0.0;
  bit busy = 0;

  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = 0;
    pwdata = 0;
  end

  // One transfer. status: 0 done, 1 done with pslverr, 2 aborted by reset,
  // 3 hung. Back-to-back when called again in the cycle that ended the last.
  task automatic transfer(input bit write, input logic [11:0] address,
                          input logic [31:0] write_data,
                          output logic [31:0] read_data, output int status);
    int unsigned waited;

    if ($realtime != last_end) begin
      @(posedge clk);
      #(SKEW);
    end
    busy = 1;
    setup_time = $realtime;
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = address;
    pwdata = write ? write_data : $urandom;
    read_data = 0;
    status = 3;

    @(posedge clk);
    #(SKEW);
    penable = 1;

    waited = 0;
    forever begin
      @(posedge clk);
      if (abort_on_reset && !rst_n) begin
        status = 2;
        break;
      end
      if (pready) begin
        read_data = prdata;
        status = pslverr ? 1 : 0;
        break;
      end
      waited++;
      if (waited > timeout_cycles) begin
        $display("ERROR: APB %s 0x%03h at %0t: no pready after %0d cycles",
               write ? "write" : "read", address, setup_time, waited);
        hung++;
        break;
      end
    end

    #(SKEW);
    psel = 0;
    penable = 0;
    last_end = $realtime;
    busy = 0;
    transfers++;
    if (status == 1)
      errors++;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data,
                       output int status);
    logic [31:0] unused;
    transfer(1, address, data, unused, status);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data,
                      output int status);
    transfer(0, address, 0, data, status);
  endtask

  // Idle cycles, ending at the drive point of the last one
  task automatic idle(input int unsigned cycles);
    repeat (cycles) @(posedge clk);
    #(SKEW);
    last_end = $realtime;
  endtask

  // Reset abort drops the bus at once, as the master's own reset would.
  always @(negedge rst_n) begin
    if (abort_on_reset) begin
      psel = 0;
      penable = 0;
    end
  end

endmodule
