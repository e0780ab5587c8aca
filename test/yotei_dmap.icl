// IEEE 1687 ICL of the yotei_dmap test access

Module yotei_dmap {
  TCKPort     tck;
  TMSPort     tms;
  TRSTPort    trst_n;
  ScanInPort  tdi;
  ScanOutPort tdo { Source tap.tdo; }

  Instance tap Of ydm_tap {
    InputPort tck          = tck;
    InputPort tms          = tms;
    InputPort trst_n       = trst_n;
    InputPort tdi          = tdi;
    InputPort from_network = egress_sib.so;
  }

  // IJTAG network, ingress segment nearest tdi
  Instance ingress_tdr Of ydm_bist_tdr {
    Parameter FAILS = 4;
    InputPort si   = ingress_sib.to_si;
    InputPort sel  = ingress_sib.to_sel;
    InputPort done = ingress_bist.done;
    InputPort fail = ingress_bist.fail;
  }

  Instance ingress_sib Of ydm_sib {
    InputPort si      = tap.to_network;
    InputPort sel     = tap.network_sel;
    InputPort from_so = ingress_tdr.so;
  }

  Instance egress_tdr Of ydm_bist_tdr {
    Parameter FAILS = 8;
    InputPort si   = egress_sib.to_si;
    InputPort sel  = egress_sib.to_sel;
    InputPort done = egress_bist.done;
    InputPort fail = egress_bist.fail;
  }

  Instance egress_sib Of ydm_sib {
    InputPort si      = ingress_sib.so;
    InputPort sel     = tap.network_sel;
    InputPort from_so = egress_tdr.so;
  }

  // March C- controllers
  Instance ingress_bist Of ydm_march {
    Parameter MACROS = 4;
    InputPort enable = ingress_tdr.enable;
    InputPort run    = ingress_tdr.run;
  }

  Instance egress_bist Of ydm_march {
    Parameter MACROS = 8;
    InputPort enable = egress_tdr.enable;
    InputPort run    = egress_tdr.run;
  }
}

Module ydm_tap {
  TCKPort     tck;
  TMSPort     tms;
  TRSTPort    trst_n;
  ScanInPort  tdi;
  ScanOutPort tdo { Source ir_mux; }

  // Host side of IJTAG_ACCESS
  ScanOutPort   to_network { Source tdi; }
  ScanInPort    from_network;
  ToSelectPort  network_sel { Source ijtag_access; }
  ScanInterface network {
    Port to_network;
    Port from_network;
    Port network_sel;
  }

  // Every opcode without its own branch selects the bypass register
  Enum instructions {
    EXTEST         = 4'b0000;
    SAMPLE_PRELOAD = 4'b0001;
    IDCODE         = 4'b0010;
    IJTAG_ACCESS   = 4'b1000;
    BYPASS         = 4'b1111;
  }

  ScanRegister instruction[3:0] {
    ScanInSource  tdi;
    CaptureSource 4'b0001;
    ResetValue    4'b0010;
    RefEnum       instructions;
  }

  ScanRegister bypass {
    ScanInSource  tdi;
    CaptureSource 1'b0;
  }

  ScanRegister idcode[31:0] {
    ScanInSource  tdi;
    CaptureSource 32'h27D3A001;
  }

  LogicSignal ijtag_access { instruction == IJTAG_ACCESS; }

  ScanMux dr_mux SelectedBy instruction {
    IDCODE       : idcode[0];
    IJTAG_ACCESS : from_network;
    4'bxxxx      : bypass;
  }

  ScanMux ir_mux SelectedBy fsm.ir_sel {
    1'b0 : dr_mux;
    1'b1 : instruction[0];
  }

  Instance fsm Of ydm_tap_fsm {
    InputPort tck    = tck;
    InputPort tms    = tms;
    InputPort trst_n = trst_n;
  }
}

Module ydm_tap_fsm {
  TCKPort        tck;
  TMSPort        tms;
  TRSTPort       trst_n;
  ToIRSelectPort ir_sel;
}

// Segment ahead of the SIB bit, as in the RTL
Module ydm_sib {
  ScanInPort    si;
  SelectPort    sel;
  ScanOutPort   so { Source sib; }
  ScanInterface client {
    Port si;
    Port so;
    Port sel;
  }

  ScanOutPort   to_si { Source si; }
  ScanInPort    from_so;
  ToSelectPort  to_sel { Source sib; }
  ScanInterface host {
    Port to_si;
    Port from_so;
    Port to_sel;
  }

  ScanRegister sib {
    ScanInSource  sib_mux;
    CaptureSource sib;
    ResetValue    1'b0;
  }

  ScanMux sib_mux SelectedBy sib {
    1'b0 : si;
    1'b1 : from_so;
  }
}

Module ydm_bist_tdr {
  Parameter FAILS = 4;

  ScanInPort    si;
  SelectPort    sel;
  ScanOutPort   so { Source tdr[0]; }
  ScanInterface client {
    Port si;
    Port so;
    Port sel;
  }

  DataOutPort enable { Source tdr[0]; }
  DataOutPort run    { Source tdr[1]; }

  // DONE and FAIL pass two tck flops on the way in, so a capture shows them
  // two tck cycles late. The write bits capture their own update stage.
  DataInPort done;
  DataInPort fail[$FAILS-1:0];

  ScanRegister tdr[$FAILS+2:0] {
    ScanInSource  si;
    CaptureSource fail, done, tdr[1:0];
    ResetValue    'b0;
  }

  Alias ENABLE           = tdr[0];
  Alias RUN              = tdr[1];
  Alias DONE             = tdr[2];
  Alias FAIL[$FAILS-1:0] = tdr[$FAILS+2:3];
}

Module ydm_march {
  Parameter MACROS = 4;

  DataInPort  enable;
  DataInPort  run;
  DataOutPort done;
  DataOutPort fail[$MACROS-1:0];
}
