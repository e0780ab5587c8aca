// TAP and IJTAG network driven from the TAP pins, with the core clock running
`timescale 1ns/1ps

module tap_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] rx_data = '0;
  logic         rx_valid = 1'b0;
  logic         rx_sof = 1'b0;
  logic         rx_ready;
  logic [65:0]  tx_lane0_data;
  logic [65:0]  tx_lane1_data;
  logic [65:0]  tx_lane2_data;
  logic [65:0]  tx_lane3_data;
  logic [3:0]   tx_lane_valid;
  logic [31:0]  freq_word;
  logic         freq_update;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         tck = 1'b0;
  logic         trst_n = 1'b1;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         tdo_en;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  `DUT_TOP dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rx_data       (rx_data),
    .rx_valid      (rx_valid),
    .rx_sof        (rx_sof),
    .rx_ready      (rx_ready),
    .tx_lane0_data (tx_lane0_data),
    .tx_lane1_data (tx_lane1_data),
    .tx_lane2_data (tx_lane2_data),
    .tx_lane3_data (tx_lane3_data),
    .tx_lane_valid (tx_lane_valid),
    .freq_word     (freq_word),
    .freq_update   (freq_update),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks at unrelated phases
  initial begin
    #0.3;
    forever begin
      clk = 1'b1;
      #0.471;
      clk = 1'b0;
      #0.470;
    end
  end

  initial begin
    #1.1;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  initial begin
    #2.9;
    forever begin
      tck = 1'b1;
      #10.0;
      tck = 1'b0;
      #10.0;
    end
  end

  // Core cycles and the watchdog
  localparam int CycleLimit = 200000;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > CycleLimit) begin
      $display("TAP FAIL no result after %0d core cycles", cycle);
      $finish;
    end
  end

  // Controller states of IEEE 1149.1, for the tdo_en check
  localparam int TestLogicReset = 0;
  localparam int RunTestIdle    = 1;
  localparam int SelectDrScan   = 2;
  localparam int CaptureDr      = 3;
  localparam int ShiftDr        = 4;
  localparam int Exit1Dr        = 5;
  localparam int PauseDr        = 6;
  localparam int Exit2Dr        = 7;
  localparam int UpdateDr       = 8;
  localparam int SelectIrScan   = 9;
  localparam int CaptureIr      = 10;
  localparam int ShiftIr        = 11;
  localparam int Exit1Ir        = 12;
  localparam int PauseIr        = 13;
  localparam int Exit2Ir        = 14;
  localparam int UpdateIr       = 15;

  function automatic int next_state(int state, logic mode);
    case (state)
      TestLogicReset: return mode ? TestLogicReset : RunTestIdle;
      RunTestIdle:    return mode ? SelectDrScan : RunTestIdle;
      SelectDrScan:   return mode ? SelectIrScan : CaptureDr;
      CaptureDr:      return mode ? Exit1Dr : ShiftDr;
      ShiftDr:        return mode ? Exit1Dr : ShiftDr;
      Exit1Dr:        return mode ? UpdateDr : PauseDr;
      PauseDr:        return mode ? Exit2Dr : PauseDr;
      Exit2Dr:        return mode ? UpdateDr : ShiftDr;
      UpdateDr:       return mode ? SelectDrScan : RunTestIdle;
      SelectIrScan:   return mode ? TestLogicReset : CaptureIr;
      CaptureIr:      return mode ? Exit1Ir : ShiftIr;
      ShiftIr:        return mode ? Exit1Ir : ShiftIr;
      Exit1Ir:        return mode ? UpdateIr : PauseIr;
      PauseIr:        return mode ? Exit2Ir : PauseIr;
      Exit2Ir:        return mode ? UpdateIr : ShiftIr;
      default:        return mode ? SelectDrScan : RunTestIdle;
    endcase
  endfunction

  int state = TestLogicReset;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TestLogicReset;
    end else begin
      state <= next_state(state, tms);
    end
  end

  // tdo and tdo_en at every edge of tck. A value seen at a falling edge that
  // differs from the one seen at the rising edge before it changed while tck
  // was high. At a rising edge, tdo_en must show whether the controller is
  // in a shift state.
  logic tdo_at_rise = 1'b0;
  logic tdo_en_at_rise = 1'b0;
  int   rising_edges = 0;
  int   falling_edges = 0;
  int   high_changes = 0;
  int   low_changes = 0;
  int   enable_errors = 0;
  logic tdo_at_fall = 1'b0;
  logic tdo_en_at_fall = 1'b0;

  always @(posedge tck) begin
    rising_edges++;
    if ({tdo, tdo_en} !== {tdo_at_fall, tdo_en_at_fall}) begin
      low_changes++;
    end
    tdo_at_rise = tdo;
    tdo_en_at_rise = tdo_en;
    if (tdo_en !== (state == ShiftDr || state == ShiftIr)) begin
      enable_errors++;
      if (enable_errors <= 5) begin
        $display("TAP tdo_en is %b in state %0d at %0t", tdo_en, state, $time);
      end
    end
  end

  always @(negedge tck) begin
    falling_edges++;
    if (rising_edges > 0 && {tdo, tdo_en} !== {tdo_at_rise, tdo_en_at_rise}) begin
      high_changes++;
      if (high_changes <= 5) begin
        $display("TAP tdo or tdo_en changed while tck was high, seen at %0t", $time);
      end
    end
    tdo_at_fall = tdo;
    tdo_en_at_fall = tdo_en;
  end

  // Test access as the ICL describes it, given by scripts/sim/tap_check.py
  localparam int MaxBits = 64;
  localparam int MaxSegments = 4;
  localparam int MarkerBits = 8;

  logic [31:0]  idcode;
  int           idcode_length;
  int           ir_length;
  logic [15:0]  ir_capture;
  logic [15:0]  op_idcode;
  logic [15:0]  op_ijtag;
  logic [15:0]  op_bypass;
  logic [255:0] bypass_opcodes;
  logic         bypass_capture;
  int           segments;
  int           tdr_length [MaxSegments];
  logic [31:0]  write_mask [MaxSegments];
  string        segment_name [MaxSegments];

  task automatic read_plusargs(output bit complete);
    int    number;
    logic [31:0] value;
    string text;

    complete = 1'b1;
    if (!$value$plusargs("idcode=%h", idcode)) complete = 1'b0;
    if (!$value$plusargs("idcode_length=%d", idcode_length)) complete = 1'b0;
    if (!$value$plusargs("ir_length=%d", ir_length)) complete = 1'b0;
    if (!$value$plusargs("ir_capture=%h", ir_capture)) complete = 1'b0;
    if (!$value$plusargs("op_idcode=%h", op_idcode)) complete = 1'b0;
    if (!$value$plusargs("op_ijtag=%h", op_ijtag)) complete = 1'b0;
    if (!$value$plusargs("op_bypass=%h", op_bypass)) complete = 1'b0;
    if (!$value$plusargs("bypass_opcodes=%h", bypass_opcodes)) complete = 1'b0;
    if (!$value$plusargs("bypass_capture=%d", number)) complete = 1'b0;
    bypass_capture = number[0];
    if (!$value$plusargs("segments=%d", segments)) complete = 1'b0;
    if (segments < 1 || segments > MaxSegments || ir_length < 2 || ir_length > 8) complete = 1'b0;
    for (int s = 0; s < MaxSegments && s < segments; s++) begin
      if ($value$plusargs($sformatf("tdr_length%0d=%%d", s), number)) tdr_length[s] = number;
      else complete = 1'b0;
      if ($value$plusargs($sformatf("write_mask%0d=%%h", s), value)) write_mask[s] = value;
      else complete = 1'b0;
      if ($value$plusargs($sformatf("segment%0d=%%s", s), text)) segment_name[s] = text;
      else complete = 1'b0;
    end

    // Every scan path and its marker must fit in MaxBits
    number = segments;
    for (int s = 0; s < MaxSegments && s < segments; s++) begin
      number += tdr_length[s];
    end
    if (number + MarkerBits > MaxBits || idcode_length + MarkerBits > MaxBits) complete = 1'b0;
  endtask

  // Items and their checks
  string item_name;
  int    item_errors;
  int    item_start;
  int    failed_items = 0;

  task automatic begin_item(input string name);
    item_name = name;
    item_errors = 0;
    item_start = rising_edges;
  endtask

  task automatic end_item(input string detail);
    $display("TAP item %s %s tck %0d: %s", item_name, item_errors == 0 ? "PASS" : "FAIL",
             rising_edges - item_start, detail);
    if (item_errors != 0) begin
      failed_items++;
    end
  endtask

  function automatic logic [MaxBits-1:0] low_bits(int length);
    return (length >= MaxBits) ? '1 : ((MaxBits'(1) << length) - 1);
  endfunction

  task automatic check_bits(input string what, input logic [MaxBits-1:0] seen,
                            input logic [MaxBits-1:0] expected, input logic [MaxBits-1:0] mask);
    if ((seen & mask) !== (expected & mask)) begin
      $display("TAP %s %s: read 0x%0h, expected 0x%0h under mask 0x%0h", item_name, what, seen & mask,
               expected & mask, mask);
      item_errors++;
    end
  endtask

  task automatic check_length(input string what, input bit length_ok, input int length);
    if (!length_ok) begin
      $display("TAP %s %s: the marker did not come out after %0d bits", item_name, what, length);
      item_errors++;
    end
  endtask

  // One tck cycle: tms and tdi change 2 ns after the falling edge, and tdo is
  // taken at the rising edge
  task automatic step(input logic mode, input logic data, output logic sampled);
    @(negedge tck);
    #2.0;
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  task automatic move(input logic mode);
    logic ignored;
    step(mode, 1'b0, ignored);
  endtask

  // A scan from Run-Test/Idle back to it, bit 0 first. A marker goes in
  // ahead of the data and must come out exactly length bits later, which
  // proves the length of the path, and the data are what is left in it.
  localparam logic [MarkerBits-1:0] Marker = 8'b1101_0011;

  task automatic scan(input bit instruction, input int length, input logic [MaxBits-1:0] data_in,
                      output logic [MaxBits-1:0] captured, output bit length_ok);
    logic                  sampled;
    logic [MarkerBits-1:0] trailer;

    captured = '0;
    trailer = '0;
    move(1'b1);
    if (instruction) begin
      move(1'b1);
    end
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < length + MarkerBits; i++) begin
      step(i == length + MarkerBits - 1, i < MarkerBits ? Marker[i] : data_in[i - MarkerBits], sampled);
      if (i < length) begin
        captured[i] = sampled;
      end else begin
        trailer[i - length] = sampled;
      end
    end
    move(1'b1);
    move(1'b0);
    length_ok = (trailer === Marker);
  endtask

  // Every IR scan checks the length and the capture value, whichever item it
  // serves, and the ir_capture item reports the count
  int ir_scans = 0;
  int ir_errors = 0;

  task automatic ir_scan(input logic [15:0] opcode);
    logic [MaxBits-1:0] captured;
    bit                 length_ok;

    scan(1'b1, ir_length, MaxBits'(opcode), captured, length_ok);
    ir_scans++;
    if (!length_ok || (captured & low_bits(ir_length)) !== (MaxBits'(ir_capture) & low_bits(ir_length))
        || captured[1:0] !== 2'b01) begin
      ir_errors++;
      $display("TAP ir_capture: IR scan loading 0x%0h read 0x%0h, expected 0x%0h%s", opcode,
               captured & low_bits(ir_length), ir_capture, length_ok ? "" : ", and the path is not that long");
    end
  endtask

  task automatic idcode_scan(input string what);
    logic [MaxBits-1:0] captured;
    bit                 length_ok;

    scan(1'b0, idcode_length, '0, captured, length_ok);
    check_length(what, length_ok, idcode_length);
    check_bits(what, captured, MaxBits'(idcode), low_bits(idcode_length));
  endtask

  // Model of the network's update stages: which SIBs are open, and the write
  // bits of each TDR
  logic [MaxSegments-1:0] open_model = '0;
  logic [31:0]            write_model [MaxSegments];

  task automatic reset_model();
    open_model = '0;
    for (int s = 0; s < MaxSegments; s++) begin
      write_model[s] = '0;
    end
  endtask

  // One DR scan through the network, which loads the SIBs with open_next and
  // the write bits of every open TDR with writes_next. The SIBs and the write
  // bits are compared against the model, and the status bits are not.
  task automatic network_scan(input string what, input logic [MaxSegments-1:0] open_next,
                              input logic [MaxSegments*32-1:0] writes_next);
    logic [MaxBits-1:0] data;
    logic [MaxBits-1:0] expected;
    logic [MaxBits-1:0] mask;
    logic [MaxBits-1:0] captured;
    bit                 length_ok;
    int                 position;

    data = '0;
    expected = '0;
    mask = '0;
    position = 0;
    for (int s = 0; s < segments; s++) begin
      data[position] = open_next[s];
      expected[position] = open_model[s];
      mask[position] = 1'b1;
      position++;
      if (open_model[s]) begin
        for (int b = 0; b < tdr_length[s]; b++) begin
          if (write_mask[s][b]) begin
            data[position] = writes_next[s * 32 + b];
            expected[position] = write_model[s][b];
            mask[position] = 1'b1;
          end
          position++;
        end
      end
    end

    scan(1'b0, position, data, captured, length_ok);
    check_length(what, length_ok, position);
    check_bits(what, captured, expected, mask);

    for (int s = 0; s < segments; s++) begin
      if (open_model[s]) begin
        write_model[s] = writes_next[s * 32 +: 32] & write_mask[s];
      end
    end
    open_model = open_next;
  endtask

  // Every other write bit of a TDR, starting with its lowest (first) or the
  // next one (second), so that a pair of scans sets each bit once without
  // setting ENABLE and RUN together, which would start a run
  function automatic logic [31:0] alternate(int s, bit second);
    logic [31:0] bits = '0;
    bit          take = !second;

    for (int b = 0; b < 32; b++) begin
      if (write_mask[s][b]) begin
        bits[b] = take;
        take = !take;
      end
    end
    return bits;
  endfunction

  function automatic logic [MaxSegments*32-1:0] writes_of(int s, logic [31:0] bits);
    logic [MaxSegments*32-1:0] all = '0;
    all[s * 32 +: 32] = bits;
    return all;
  endfunction

  function automatic logic [MaxSegments*32-1:0] all_writes(bit second, bit every);
    logic [MaxSegments*32-1:0] all = '0;
    for (int s = 0; s < segments; s++) begin
      all[s * 32 +: 32] = every ? write_mask[s] : alternate(s, second);
    end
    return all;
  endfunction

  function automatic logic [MaxSegments-1:0] every_sib();
    return (MaxSegments'(1) << segments) - 1;
  endfunction

  // After either reset: the DR path holds IDCODE, every SIB is closed and
  // every write bit is clear
  task automatic check_reset_state();
    idcode_scan("IDCODE after reset");
    ir_scan(op_ijtag);
    reset_model();
    network_scan("SIBs after reset", every_sib(), '0);
    network_scan("write bits after reset", '0, '0);
  endtask

  // Every SIB open and every write bit set, which does start both runs
  task automatic set_everything();
    ir_scan(op_ijtag);
    network_scan("opening every SIB", every_sib(), '0);
    network_scan("setting every write bit", every_sib(), all_writes(1'b0, 1'b1));
    network_scan("every write bit set", every_sib(), all_writes(1'b0, 1'b1));
  endtask

  // Program
  initial begin : access_sequence
    bit                 complete;
    logic [MaxBits-1:0] captured;
    bit                 length_ok;
    logic [MaxBits-1:0] data;
    logic               ignored;
    int                 start_cycle;
    int                 start_edge;
    int                 opcodes;
    int                 length;

    read_plusargs(complete);
    if (!complete) begin
      $display("TAP FAIL the test access facts are missing or out of range in the plusargs");
      $finish;
    end

    // Resets with every clock running. trst_n starts high and falls before
    // the first edge of tck, because the simulated asynchronous clears act
    // on its falling edge and not on its level.
    #1.0;
    trst_n = 1'b0;
    #99.0;
    rst_n = 1'b1;
    presetn = 1'b1;
    trst_n = 1'b1;
    #200.0;
    start_cycle = cycle;
    start_edge = rising_edges;
    move(1'b0);

    begin_item("idcode");
    idcode_scan("IDCODE after power-up");
    ir_scan(op_bypass);
    ir_scan(op_idcode);
    idcode_scan("IDCODE instruction");
    end_item($sformatf("0x%08h, %0d bits, after power-up and as an instruction", idcode, idcode_length));

    begin_item("bypass");
    opcodes = 0;
    for (int op = 0; op < (1 << ir_length); op++) begin
      if (bypass_opcodes[op]) begin
        ir_scan(16'(op));
        scan(1'b0, 1, MaxBits'(op[0]), captured, length_ok);
        check_length($sformatf("opcode 0x%0h", op), length_ok, 1);
        check_bits($sformatf("opcode 0x%0h", op), captured, MaxBits'(bypass_capture), MaxBits'(1));
        opcodes++;
      end
    end
    end_item($sformatf("%0d opcodes select a 1-bit register capturing %b", opcodes, bypass_capture));

    begin_item("network");
    ir_scan(op_ijtag);
    reset_model();
    for (int s = 0; s < segments; s++) begin
      network_scan($sformatf("opening %s", segment_name[s]), MaxSegments'(1) << s, '0);
      network_scan($sformatf("first write to %s", segment_name[s]), MaxSegments'(1) << s,
                   writes_of(s, alternate(s, 1'b0)));
      network_scan($sformatf("second write to %s", segment_name[s]), MaxSegments'(1) << s,
                   writes_of(s, alternate(s, 1'b1)));
      network_scan($sformatf("closing %s", segment_name[s]), '0, '0);
      network_scan($sformatf("%s closed", segment_name[s]), '0, '0);
    end
    network_scan("opening every SIB", every_sib(), '0);
    network_scan("first write to every TDR", every_sib(), all_writes(1'b0, 1'b0));
    network_scan("second write to every TDR", every_sib(), all_writes(1'b1, 1'b0));
    network_scan("closing every SIB", '0, '0);
    network_scan("every SIB closed", '0, '0);
    length = segments;
    for (int s = 0; s < segments; s++) begin
      length += tdr_length[s];
    end
    end_item($sformatf("%0d SIBs opened and closed alone and together, paths of %0d to %0d bits, write bits read back",
                       segments, segments, length));

    // Five TMS ones from Shift-DR, the first on the last data bit, pass
    // Update-DR on the way, so the reset must undo an update made just before
    begin_item("tms_reset");
    set_everything();
    move(1'b1);
    move(1'b0);
    move(1'b0);
    data = '0;
    length = 0;
    for (int s = 0; s < segments; s++) begin
      data[length] = 1'b1;
      length++;
      for (int b = 0; b < tdr_length[s]; b++) begin
        data[length] = write_mask[s][b];
        length++;
      end
    end
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data[i], ignored);
    end
    repeat (4) move(1'b1);
    move(1'b0);
    check_reset_state();
    end_item("five TMS ones from Shift-DR with trst_n high: IDCODE in the DR path, SIBs closed, write bits clear");

    // trst_n falls and rises 5 ns after a falling edge of tck, in Shift-DR,
    // so that the asynchronous clear of tdo_en falls while tck is low
    begin_item("trst_reset");
    set_everything();
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < 5; i++) begin
      step(1'b0, 1'b1, ignored);
    end
    @(negedge tck);
    #5.0;
    trst_n = 1'b0;
    repeat (3) @(negedge tck);
    #5.0;
    trst_n = 1'b1;
    move(1'b0);
    check_reset_state();
    end_item("trst_n low in Shift-DR for three tck cycles: IDCODE in the DR path, SIBs closed, write bits clear");

    // Checks made throughout
    begin_item("ir_capture");
    item_errors = ir_errors;
    item_start = 0;
    end_item($sformatf("%0d IR scans captured 0x%0h in a %0d-bit register, low bits 01",
                       ir_scans, ir_capture, ir_length));

    begin_item("tdo_edges");
    item_errors = high_changes + enable_errors;
    item_start = 0;
    end_item($sformatf("%0d rising and %0d falling edges, %0d changes after falling edges, %0d while tck was high, tdo_en wrong at %0d rising edges",
                       rising_edges, falling_edges, low_changes, high_changes, enable_errors));

    $display("TAP cycles tck %0d core %0d", rising_edges - start_edge, cycle - start_cycle);
    if (failed_items == 0) begin
      $display("TAP PASS");
    end else begin
      $display("TAP FAIL %0d items", failed_items);
    end
    $finish;
  end

endmodule
