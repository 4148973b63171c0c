// Shared widths, status codes and register addresses of the translator.
package mtt_pkg;

  // Every level reads the whole package and uses a part of it.
  /* verilator lint_off UNUSEDPARAM */

  // ADDRESS WIDTHS
  localparam int unsigned ADDR_W = 52;
  localparam int unsigned LINE_W = 47;   // line address, byte address [51:5]
  localparam int unsigned PAGE_W = 40;   // page number, byte address [51:12]
  localparam int unsigned VA_W = 48;
  localparam int unsigned VPAGE_W = 36;  // virtual page number, VA[47:12]
  localparam int unsigned KEY_W = 24;
  localparam int unsigned VF_W = 5;
  localparam int unsigned LEN_W = 32;

  // LINKS
  localparam int unsigned WR_W = 128;
  localparam int unsigned RUN_W = 96;
  localparam int unsigned LINE_DATA_W = 256;
  localparam int unsigned LK_TAG_W = 7;
  localparam int unsigned AXI_ID_W = 6;
  localparam int unsigned MSHR_SLOT_W = 3;
  localparam int unsigned RING_W = 64;
  localparam int unsigned REG_ADDR_W = 12;
  localparam int unsigned REG_DATA_W = 32;

  // SCAN CHAINS
  localparam int unsigned BANK_CHAINS = 4;
  localparam int unsigned WALKER_CHAINS = 8;
  localparam int unsigned TOP_CHAINS = 26;

  // AXI SOURCES
  localparam logic [2:0] SOURCE_WALKER = 3'd4;

  // RUN STATUS
  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_KEY = 3'd1;
  localparam logic [2:0] STATUS_BOUNDS = 3'd2;
  localparam logic [2:0] STATUS_ACCESS = 3'd3;
  localparam logic [2:0] STATUS_PAGE = 3'd4;
  localparam logic [2:0] STATUS_BUS = 3'd5;
  localparam logic [2:0] STATUS_HOST_BUS = 3'd7;   // slot code of a host-leaf bus error, sent as 5

  // RING REPLY STATUS
  localparam logic [1:0] RING_OK = 2'd0;
  localparam logic [1:0] RING_CORE_RESET = 2'd1;
  localparam logic [1:0] RING_BUSY = 2'd2;
  localparam logic [1:0] RING_BAD_ADDRESS = 2'd3;

  // REGISTER ADDRESSES
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_RTB_LO = 12'h001;
  localparam logic [11:0] REG_RTB_HI = 12'h002;
  localparam logic [11:0] REG_NENT = 12'h003;
  localparam logic [11:0] REG_INVALIDATE = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h005;
  localparam logic [11:0] REG_FAULT = 12'h006;
  localparam logic [11:0] REG_VF_BASE = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h4D54_5401;

  /* verilator lint_on UNUSEDPARAM */

endpackage
