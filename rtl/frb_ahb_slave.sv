// AHB-Lite slave that answers fabric registers at once and waits on the core domain for the others.
module frb_ahb_slave
  import frb_pkg::*;
(
  input  logic fabric_clk,
  input  logic fabric_rst_n,                      // straight from the pin

  // AHB-Lite
  // Only address bits 7:2 are decoded, and size, burst, protection and lock
  // are ignored, since every access is a whole register.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [2:0] ahb_hburst,
  input  logic [3:0] ahb_hprot,
  input  logic ahb_hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,

  // fabric registers
  output logic fabric_write,
  output logic [5:0] index,
  output logic [31:0] write_data,
  input  logic [31:0] fabric_read_data,
  output logic ring_data_load,
  input  logic [31:0] release_mask,
  input  logic core_reset_seen,
  input  logic core_running,

  // handshake
  output logic command_start,
  output logic command_write,
  output logic [5:0] command_index,
  output logic [31:0] command_data,
  output logic [31:0] command_mask,
  input  logic handshake_idle,
  input  logic response_valid,
  input  logic [31:0] response_low
);

  localparam logic [5:0] INDEX_STATUS = REG_STATUS[7:2];
  localparam logic [5:0] INDEX_RING_POINTERS = REG_RING_POINTERS[7:2];
  localparam logic [5:0] INDEX_RING_DATA_LO = REG_RING_DATA_LO[7:2];
  localparam logic [5:0] INDEX_RELEASE_SLOT = REG_RELEASE_SLOT[7:2];
  localparam logic [5:0] INDEX_RELEASE_WAVE = REG_RELEASE_WAVE[7:2];
  localparam logic [5:0] INDEX_INJECT = REG_INJECT[7:2];
  localparam logic [5:0] INDEX_ECC_COUNTS = REG_ECC_COUNTS[7:2];

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_FABRIC,                                 // data phase of a fabric or unmapped register
    PHASE_CORE,                                   // waiting on the core domain
    PHASE_DONE,                                   // last cycle of a core register access
    PHASE_ERROR_FIRST,
    PHASE_ERROR_SECOND
  } phase_t;

  phase_t phase_q;
  phase_t phase_next;
  logic write_q;
  logic [5:0] index_q;
  logic issued_q;
  logic [31:0] read_data_q;

  logic ready;
  logic accept;
  logic [5:0] address_index;
  logic core_address;
  logic guarded_write;
  logic refuse;
  logic issue;
  logic respond;

  // ADDRESS PHASE
  assign ready = ahb_hreadyout;
  assign accept = ahb_hsel && ahb_htrans[1] && ahb_hready && ready;
  assign address_index = ahb_haddr[7:2];

  always_comb begin
    unique case (address_index)
      INDEX_STATUS,
      INDEX_RING_POINTERS,
      INDEX_RING_DATA_LO,
      INDEX_RELEASE_SLOT,
      INDEX_RELEASE_WAVE,
      INDEX_INJECT,
      INDEX_ECC_COUNTS: core_address = 1'b1;
      default: core_address = 1'b0;
    endcase
  end

  always_ff @(posedge fabric_clk) begin
    if (accept) begin
      write_q <= ahb_hwrite;
      index_q <= address_index;
    end
  end

  // CORE ACCESS
  // A release or ring pointer write while CORE_RESET_SEEN is set, and every core access while
  // the synchronised core reset is asserted, ends in ERROR before any command
  // is passed on or while its acknowledge is still awaited. Neither a command nor a fabric
  // register write issues in a cycle with fabric_rst_n low, since the master may drive any
  // ahb_hwdata then and the handshake's fabric side keeps a raised request over the reset.
  assign guarded_write = write_q && (index_q == INDEX_RELEASE_SLOT || index_q == INDEX_RELEASE_WAVE || index_q == INDEX_RING_POINTERS);
  assign refuse = !core_running || (guarded_write && core_reset_seen);
  assign issue = fabric_rst_n && phase_q == PHASE_CORE && !issued_q && !refuse && handshake_idle;
  assign respond = phase_q == PHASE_CORE && issued_q && response_valid && !refuse;

  // PHASE
  always_comb begin
    phase_next = PHASE_IDLE;
    unique case (phase_q)
      PHASE_CORE: begin
        if (refuse) begin
          phase_next = PHASE_ERROR_FIRST;
        end else if (respond) begin
          phase_next = PHASE_DONE;
        end else begin
          phase_next = PHASE_CORE;
        end
      end
      PHASE_ERROR_FIRST: begin
        phase_next = PHASE_ERROR_SECOND;
      end
      default: begin
        if (accept) begin
          phase_next = core_address ? PHASE_CORE : PHASE_FABRIC;
        end
      end
    endcase
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      phase_q <= PHASE_IDLE;
      issued_q <= 1'b0;
    end else begin
      phase_q <= phase_next;
      issued_q <= phase_next == PHASE_CORE && (issued_q || issue);
    end
  end

  // CORE READ DATA
  always_ff @(posedge fabric_clk) begin
    if (respond) begin
      read_data_q <= write_q ? 32'b0 : response_low;
    end
  end

  assign ring_data_load = respond && !write_q && index_q == INDEX_RING_DATA_LO;

  // COMMAND
  // The master holds ahb_hwdata through the wait states, so it is taken
  // whenever the handshake becomes free.
  assign command_start = issue;
  assign command_write = write_q;
  assign command_index = index_q;
  assign command_data = ahb_hwdata;
  assign command_mask = release_mask;

  // FABRIC REGISTER WRITE
  assign fabric_write = fabric_rst_n && phase_q == PHASE_FABRIC && write_q;
  assign index = index_q;
  assign write_data = ahb_hwdata;

  // RESPONSE
  always_comb begin
    ahb_hrdata = '0;
    if (phase_q == PHASE_FABRIC && !write_q) begin
      ahb_hrdata = fabric_read_data;
    end else if (phase_q == PHASE_DONE) begin
      ahb_hrdata = read_data_q;
    end
  end

  assign ahb_hreadyout = phase_q != PHASE_CORE && phase_q != PHASE_ERROR_FIRST;
  assign ahb_hresp = phase_q == PHASE_ERROR_FIRST || phase_q == PHASE_ERROR_SECOND;

endmodule
