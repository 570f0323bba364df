// Sizes, field positions and codes shared by the top and the slices.
package sbu_pkg;

  // SIZING
  localparam int DATA_BITS = 512;              // slice datapath and dispatch data width
  localparam int SLICES = 4;

  // SCAN CHAINS
  localparam int SLICE_SCAN_CHAINS = 44;       // per slice, core_clk
  localparam int TOP_SCAN_CHAINS = 52;         // top core_clk flops
  localparam int APB_SCAN_CHAINS = 1;          // top apb_clk flops
  localparam int SCAN_CHAINS = SLICES * SLICE_SCAN_CHAINS + TOP_SCAN_CHAINS + APB_SCAN_CHAINS;

  // LINK WIDTHS
  localparam int REQ_BITS = 72;
  localparam int LINE_BITS = 512;
  localparam int H2D_BITS = 32;
  localparam int SNP_BITS = 56;
  localparam int SRSP_BITS = 24;
  localparam int FLIT_BITS = 600;
  localparam int TAG_BITS = 24;
  localparam int ADDR_BITS = 40;               // line address, PA[45:6]

  // D2H REQUEST FIELDS
  localparam int REQ_CQID_LO = 0;              // [11:0]
  localparam int REQ_OPCODE_LO = 12;           // [15:12]
  localparam int REQ_STASH = 16;               // [16]
  localparam int REQ_CORE_LO = 17;             // [24:17]
  localparam int REQ_ADDR_LO = 25;             // [64:25]
  localparam logic [3:0] D2H_WR_LINE = 4'h1;   // the only supported opcode

  // H2D RESPONSE FIELDS
  localparam int H2D_CQID_LO = 0;              // [11:0]
  localparam int H2D_STATUS_LO = 12;           // [13:12]
  localparam int H2D_EPOCH = 14;
  localparam logic [1:0] H2D_OK = 2'd0;
  localparam logic [1:0] H2D_UNSUPPORTED = 2'd2;

  // SNOOP REQUEST AND RESPONSE FIELDS
  localparam int SNP_ID_LO = 0;                // [11:0]
  localparam int SNP_ADDR_LO = 12;             // [51:12]
  localparam int SNP_OPCODE_LO = 52;           // [55:52], echoed, not decoded
  localparam int SRSP_ID_LO = 0;               // [11:0]
  localparam int SRSP_CODE_LO = 12;            // [13:12]
  localparam int SRSP_OPCODE_LO = 14;          // [17:14]
  localparam logic [1:0] RSP_MISS = 2'd0;
  localparam logic [1:0] RSP_CONFLICT = 2'd1;
  localparam logic [1:0] RSP_DONE = 2'd2;

  // MESH FLIT FIELDS
  localparam int FLIT_OPCODE_LO = 0;           // [3:0]
  localparam int FLIT_POISON = 4;
  localparam int FLIT_TAG_LO = 5;              // [28:5]
  localparam int FLIT_ADDR_LO = 29;            // [68:29]
  localparam int FLIT_CORE_LO = 69;            // [76:69]
  localparam int FLIT_HEADER_BITS = 88;
  localparam int FLIT_DATA_LO = 88;            // [599:88]
  localparam logic [3:0] MESH_PUSH = 4'h1;
  localparam logic [3:0] MESH_WRINV = 4'h2;
  localparam logic [3:0] MESH_CLEANINV = 4'h3;
  localparam int MESH_CREDITS = 16;            // buffers of the mesh stop, preset at reset

  // TAG FIELDS (flit header and completion)
  localparam int TAG_CQID_LO = 0;              // [11:0]; line in region for the flip engine
  localparam int TAG_ENTRY_LO = 12;            // [20:12]
  localparam int TAG_SLICE_LO = 21;            // [22:21]
  localparam int TAG_SOURCE = 23;              // 0 slice write, 1 flip engine

  // DISPATCH BUS (top to slice)
  localparam int DISP_ADDR_LO = 0;             // [39:0]
  localparam int DISP_CQID_LO = 40;            // [51:40]
  localparam int DISP_CORE_LO = 52;            // [59:52]
  localparam int DISP_PUSH = 60;
  localparam int DISP_EPOCH = 61;
  localparam int DISP_DATA_LO = 64;
  localparam int DISP_BITS = DISP_DATA_LO + DATA_BITS;

  // PENDING-TABLE ENTRY (64 bits in SRAM)
  localparam int ENT_TAG_LO = 0;               // [33:0] = {LA[39:8], LA[1:0]}
  localparam int ENT_CQID_LO = 34;             // [45:34]
  localparam int ENT_CORE_LO = 46;             // [53:46]
  localparam int ENT_PUSH = 54;
  localparam int ENT_SLOT_LO = 55;             // [60:55]
  localparam int ENT_TAG_BITS = 34;
  localparam int SETS = 64;
  localparam int WAYS = 8;
  localparam int ENTRIES = SETS * WAYS;
  localparam int WBUF_SLOTS = 64;

  // QUEUE DEPTHS BETWEEN TOP AND SLICE (credits preset to these)
  localparam int SLICE_DISP_DEPTH = 12;
  localparam int SLICE_SNP_DEPTH = 8;
  localparam int SLICE_CPL_DEPTH = 8;
  localparam int TOP_EGR_DEPTH = 4;            // per slice, at the arbiter
  localparam int TOP_H2D_DEPTH = 4;            // per slice, at the H2D merge
  localparam int TOP_SRSP_DEPTH = 4;           // per slice, at the snoop-response merge

  // BIAS TABLE
  localparam logic [1:0] BIAS_HOST = 2'd0;
  localparam logic [1:0] BIAS_DEVICE = 2'd1;
  localparam logic [1:0] BIAS_TO_DEVICE = 2'd2;  // flipping, host to device
  localparam logic [1:0] BIAS_TO_HOST = 2'd3;    // flipping, device to host
  localparam int REGIONS = 65536;
  localparam int REGION_LINES = 4096;

  // MBIST COMMAND (controller to macros, one register stage per hop)
  localparam int BIST_MODE = 0;                // collars select the test inputs
  localparam int BIST_ENABLE = 1;              // an access in this cycle
  localparam int BIST_WRITE = 2;
  localparam int BIST_DATA = 3;                // data background bit
  localparam int BIST_COMPARE = 4;             // check this read when it returns
  localparam int BIST_CLEAR = 5;               // clear the sticky fail bits
  localparam int BIST_ADDR_LO = 6;             // [13:6]
  localparam int BIST_CMD_BITS = 14;
  localparam int SLICE_MACROS = 5;             // pend lo, pend hi, wbuf lo, wbuf hi, check bits
  localparam int QUIESCE_CYCLES = 32;          // MBIST start: inputs closed this long before the idle check
  localparam int SNOOP_WAIT_DEPTH = 8;         // snoops waiting to send RSP_DONE, per slice

  // ADDRESS FUNCTIONS
  function automatic logic [1:0] slice_of(input logic [ADDR_BITS-1:0] line);
    slice_of = line[1:0] ^ line[9:8] ^ line[17:16] ^ line[25:24] ^ line[33:32];
  endfunction

  function automatic logic [5:0] set_of(input logic [ADDR_BITS-1:0] line);
    set_of = line[7:2];
  endfunction

  function automatic logic [ENT_TAG_BITS-1:0] tag_of(input logic [ADDR_BITS-1:0] line);
    tag_of = {line[39:8], line[1:0]};
  endfunction

  function automatic logic [15:0] region_of(input logic [ADDR_BITS-1:0] line);
    region_of = line[27:12];
  endfunction

  function automatic logic [11:0] window_of(input logic [ADDR_BITS-1:0] line);
    window_of = line[39:28];
  endfunction

endpackage
