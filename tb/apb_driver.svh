// APB3 master on pclk

// Inputs are driven at falling edges. pready, prdata and pslverr come from
// flops, so their value at a falling edge is the one the next rising edge
// samples.
localparam int APB_WAIT_LIMIT = 400;
int apb_last_end_edge = 0;
bit apb_back_to_back = 1'b0;
bit apb_chained = 1'b0;

task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit slave_error);
  int waited;

  if (!apb_chained) begin
    @(negedge pclk);
  end
  apb_chained = 1'b0;
  apb_psel = 1'b1;
  apb_penable = 1'b0;
  apb_pwrite = write;
  apb_paddr = address;
  apb_pwdata = write_data;
  @(negedge pclk);
  apb_penable = 1'b1;

  waited = 0;
  while (!apb_pready && waited < APB_WAIT_LIMIT) begin
    @(negedge pclk);
    waited++;
  end
  if (!apb_pready) begin
    report_error($sformatf("APB %s of 0x%03h hangs for %0d pclk cycles", write ? "write" : "read", address, waited));
  end
  read_data = apb_prdata;
  slave_error = apb_pslverr;
  apb_last_end_edge = pclk_cycle + 1;

  // Back to back, the next setup phase follows the access edge at once
  @(negedge pclk);
  if (apb_back_to_back) begin
    apb_chained = 1'b1;
    return;
  end
  apb_psel = 1'b0;
  apb_penable = 1'b0;
  apb_pwrite = 1'b0;
endtask

task automatic apb_write(input logic [11:0] address, input logic [31:0] write_data);
  logic [31:0] ignored;
  bit          slave_error;

  apb_transfer(1'b1, address, write_data, ignored, slave_error);
  if (slave_error) begin
    report_error($sformatf("APB write of 0x%08h to 0x%03h ends with pslverr", write_data, address));
  end
endtask

task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data);
  bit slave_error;

  apb_transfer(1'b0, address, 32'h0, read_data, slave_error);
  if (slave_error) begin
    report_error($sformatf("APB read of 0x%03h ends with pslverr", address));
  end
endtask

task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
  logic [31:0] value;

  apb_read(address, value);
  if (value !== expected) begin
    report_error($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", what, address, value, expected));
  end
endtask

// Register map
localparam logic [11:0] REG_ID = 12'h000;
localparam logic [11:0] REG_CTRL = 12'h004;
localparam logic [11:0] REG_STATUS = 12'h008;
localparam logic [11:0] REG_COUNTER_CLEAR = 12'h00C;
localparam logic [11:0] REG_LANE_SKEW0 = 12'h010;
localparam logic [11:0] REG_NOMINAL = 12'h020;
localparam logic [11:0] REG_LOOP = 12'h024;
localparam logic [11:0] REG_FREQ_CENTER = 12'h028;
localparam logic [11:0] REG_FREQ_WORD = 12'h02C;
localparam logic [11:0] REG_FRAME_ERROR = 12'h030;
localparam logic [11:0] REG_BLOCK_COUNT = 12'h040;
localparam logic [11:0] REG_HEADER_ERROR_COUNT = 12'h044;
localparam logic [11:0] REG_LOCK_LOSS_COUNT = 12'h048;
localparam logic [11:0] REG_DECODE_ERROR_COUNT = 12'h04C;
localparam logic [11:0] REG_FRAME_COUNT = 12'h050;
localparam logic [11:0] REG_PARITY_ERROR_COUNT0 = 12'h054;

localparam logic [31:0] ID_VALUE = 32'h7D3A0002;
localparam logic [31:0] NOMINAL_RESET = 32'h000768DD;
localparam logic [31:0] LOOP_RESET = 32'h00000004;
localparam logic [31:0] FREQ_CENTER_RESET = 32'h80000000;
