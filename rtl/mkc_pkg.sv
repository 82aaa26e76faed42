// ----------------------------------------------------------------------------
// mkc_pkg.sv
// Sizes, field layouts and key hash of the cache
// ----------------------------------------------------------------------------

package mkc_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int PIPES        = 2;    // lookup pipes per slice
  localparam int SLICES       = 4;
  localparam int BANKS        = 2;    // set banks per slice
  localparam int NPIPE        = SLICES * PIPES;
  localparam int NBANK        = SLICES * BANKS;
  localparam int PIPE_BANKS   = BANKS / PIPES;  // set banks served by one pipe
  localparam int PORTS        = 8;    // request and result ports
  localparam int SETS         = 256;
  localparam int WAYS         = 4;
  localparam int SLOTS        = 64;   // parking slots per bank
  localparam int MISS_ENTRIES = 16;   // miss entries per bank
  localparam int INV_ENTRIES  = 4;    // in-flight table entries per bank
  localparam int RSV_DEPTH    = 8;    // slot requests queued per pipe at the crossbar
  localparam int INVD_DEPTH   = 2;    // invalidate dones queued per set bank at the top
  localparam int PAGE_ROWS    = 256;  // rows per page bank

  localparam int SLICE_CHAINS = 16;
  localparam int TOP_CHAINS   = 8;
  localparam int CHAINS       = SLICES * SLICE_CHAINS + TOP_CHAINS;

  localparam int SLICE_COLLARS = 16;  // 2 tag, 8 descriptor, 6 parking
  localparam int TOP_COLLARS   = 16;  // 8 page entry, 8 page tag
  localparam int COLLARS       = SLICES * SLICE_COLLARS + TOP_COLLARS;

  // ==========================================================================
  // Port widths
  // ==========================================================================

  localparam int REQ_W   = 160;
  localparam int RES_W   = 96;
  localparam int INV_W   = 48;
  localparam int FETCH_W = 96;
  localparam int CPL_W   = 512;
  localparam int RING_W  = 16;

  localparam int KEY_W   = 32;
  localparam int VA_W    = 64;
  localparam int LEN_W   = 20;
  localparam int PD_W    = 24;
  localparam int ACC_W   = 4;
  localparam int TAG_W   = 16;
  localparam int INVID_W = 16;
  localparam int PI_W    = 39;        // page index: row in [7:0], page tag in [38:8]
  localparam int PTAG_W  = 31;
  localparam int PE_W    = 64;        // page entry
  localparam int DESC_W  = 128;
  localparam int FILL_W  = 160;       // descriptor and echoed key, or page entry
  localparam int TID_W   = 8;
  localparam int SLOT_W  = 6;
  localparam int ENTRY_W = 4;
  localparam int PORT_W  = 3;
  localparam int SET_W   = 8;
  localparam int STAT_W  = 4;
  localparam int SHIFT_W = 4;
  localparam int ATTR_W  = 8;
  localparam int OFFS_W  = 27;        // byte offset in the largest page (4 KiB << 15)

  // ==========================================================================
  // Request fields
  // ==========================================================================

  localparam int REQ_KEY_LSB = 0;
  localparam int REQ_VA_LSB  = 32;
  localparam int REQ_LEN_LSB = 96;
  localparam int REQ_PD_LSB  = 116;
  localparam int REQ_ACC_LSB = 140;
  localparam int REQ_TAG_LSB = 144;

  // Access bits, each a right that the region must grant
  localparam int ACC_LOCAL_WRITE  = 0;
  localparam int ACC_REMOTE_READ  = 1;
  localparam int ACC_REMOTE_WRITE = 2;
  localparam int ACC_ATOMIC       = 3;

  // ==========================================================================
  // Invalidate fields
  // ==========================================================================

  localparam int INV_KEY_LSB = 0;
  localparam int INV_ID_LSB  = 32;

  // ==========================================================================
  // Result fields
  // ==========================================================================

  localparam int RES_PA_LSB    = 0;
  localparam int RES_TAG_LSB   = 64;
  localparam int RES_STAT_LSB  = 80;
  localparam int RES_SHIFT_LSB = 84;
  localparam int RES_ATTR_LSB  = 88;

  // Result status
  localparam logic [3:0] ST_OK         = 4'd0;
  localparam logic [3:0] ST_BAD_KEY    = 4'd1;   // no descriptor, or key invalidated
  localparam logic [3:0] ST_BOUNDS     = 4'd2;
  localparam logic [3:0] ST_RIGHTS     = 4'd3;
  localparam logic [3:0] ST_DOMAIN     = 4'd4;
  localparam logic [3:0] ST_HOST_ERROR = 4'd5;
  localparam logic [3:0] ST_NOT_MAPPED = 4'd6;   // page entry not present
  localparam logic [3:0] ST_READ_ONLY  = 4'd7;   // write to a page without write permission

  // ==========================================================================
  // Descriptor fields
  // ==========================================================================

  localparam int DESC_START_LSB = 0;     // 48-bit virtual start
  localparam int DESC_LEN_LSB   = 48;    // 32-bit length in bytes
  localparam int DESC_PD_LSB    = 80;
  localparam int DESC_RIGHT_LSB = 104;   // rights, bit order as the access bits
  localparam int DESC_SHIFT_LSB = 108;   // page size is 4 KiB << shift
  localparam int DESC_BASE_LSB  = 112;   // translation-table base, 16 bits
  localparam int DESC_START_W   = 48;
  localparam int DESC_LEN_W     = 32;
  localparam int DESC_BASE_W    = 16;

  // Host descriptor entry: descriptor in [127:0], its key in [159:128]
  localparam int HOST_KEY_LSB = 128;

  // ==========================================================================
  // Page entry fields
  // ==========================================================================

  localparam int PE_PPN_LSB   = 0;       // physical page number, 4 KiB units
  localparam int PE_ATTR_LSB  = 40;
  localparam int PE_PRESENT   = 48;
  localparam int PE_WRITABLE  = 49;
  localparam int PE_PPN_W     = 40;

  // ==========================================================================
  // Fetch request fields
  // ==========================================================================

  localparam int FETCH_ADDR_LSB = 0;     // host byte address
  localparam int FETCH_TID_LSB  = 64;
  localparam int FETCH_KIND     = 72;    // 0 descriptor entry, 1 page entry

  // Transaction identifier: generation, set bank, miss entry
  localparam int TID_GEN = 7;

  // ==========================================================================
  // BIST control word
  // ==========================================================================

  localparam int BIST_W     = 16;
  localparam int BIST_RUN   = 0;
  localparam int BIST_CLEAR = 1;
  localparam int BIST_WE    = 2;
  localparam int BIST_RE    = 3;
  localparam int BIST_CMP   = 4;
  localparam int BIST_INV   = 5;
  localparam int BIST_BG    = 6;       // two bits
  localparam int BIST_ADDR  = 8;       // eight bits

  // ==========================================================================
  // Register ring
  // ==========================================================================

  localparam logic [5:0]  RING_NODE_ID = 6'h21;
  localparam logic [15:0] RING_ID_VALUE = 16'h4D4B;

  // ==========================================================================
  // Key hash
  // ==========================================================================

  function automatic logic [10:0] key_hash(input logic [31:0] key);
    key_hash = key[10:0] ^ key[21:11] ^ {1'b0, key[31:22]};
  endfunction

  function automatic logic [2:0] key_pipe(input logic [31:0] key);
    logic [10:0] h;
    h = key_hash(key);
    key_pipe = h[2:0];
  endfunction

  function automatic logic [7:0] key_set(input logic [31:0] key);
    logic [10:0] h;
    h = key_hash(key);
    key_set = h[10:3];
  endfunction

endpackage
