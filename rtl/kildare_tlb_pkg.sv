// ----------------------------------------------------------------------------
// kildare_tlb_pkg.sv  Shared widths, codes and L1 operation format
// ----------------------------------------------------------------------------
package kildare_tlb_pkg;

  // --------------------------------------------------------------------------
  // Widths
  // --------------------------------------------------------------------------
  localparam int VA_W      = 48;
  localparam int VPN_W     = 36;
  localparam int PA_W      = 40;
  localparam int PPN_W     = 28;
  localparam int CTX_W     = 4;
  localparam int WARP_W    = 5;
  localparam int WARPS     = 32;
  localparam int FAULT_W   = 3;
  localparam int PERM_W    = 3;
  localparam int MQ_DEPTH  = 16;
  localparam int MQ_IDX_W  = 4;
  localparam int WAYS      = 10;
  localparam int MACROS    = 14;

  // --------------------------------------------------------------------------
  // Page sizes
  // --------------------------------------------------------------------------
  localparam logic [1:0] SIZE_4K  = 2'd0;
  localparam logic [1:0] SIZE_64K = 2'd1;
  localparam logic [1:0] SIZE_2M  = 2'd2;

  // --------------------------------------------------------------------------
  // Response fault codes
  // --------------------------------------------------------------------------
  localparam logic [2:0] FAULT_NONE     = 3'd0;
  localparam logic [2:0] FAULT_READONLY = 3'd1;
  localparam logic [2:0] FAULT_UNMAPPED = 3'd2;
  localparam logic [2:0] FAULT_MMU      = 3'd3;
  localparam logic [2:0] FAULT_PARITY   = 3'd4;
  localparam logic [2:0] FAULT_NOREAD   = 3'd5;

  // --------------------------------------------------------------------------
  // Fill status and permission bits
  // --------------------------------------------------------------------------
  localparam logic [1:0] STATUS_OK       = 2'd0;
  localparam logic [1:0] STATUS_UNMAPPED = 2'd1;
  localparam logic [1:0] STATUS_ERROR    = 2'd2;

  localparam int PERM_READ  = 0;
  localparam int PERM_WRITE = 1;
  localparam int PERM_EXEC  = 2;

  // --------------------------------------------------------------------------
  // Invalidation scopes
  // --------------------------------------------------------------------------
  localparam logic [1:0] SCOPE_PAGE    = 2'd0;
  localparam logic [1:0] SCOPE_CONTEXT = 2'd1;
  localparam logic [1:0] SCOPE_ALL     = 2'd2;

  // --------------------------------------------------------------------------
  // L1 way and macro numbering
  // --------------------------------------------------------------------------
  // ways:   0..3 4 KB, 4..7 64 KB, 8..9 2 MB
  // macros: 0..3 4 KB tag, 4..7 4 KB data, 8..11 64 KB, 12..13 2 MB
  localparam int WAY_4K_BASE    = 0;
  localparam int WAY_64K_BASE   = 4;
  localparam int WAY_2M_BASE    = 8;
  localparam int MACRO_TAG_BASE = 0;
  localparam int MACRO_DAT_BASE = 4;
  localparam int MACRO_64K_BASE = 8;
  localparam int MACRO_2M_BASE  = 12;

  // --------------------------------------------------------------------------
  // L1 operations
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    OP_LOOKUP    = 3'd0,
    OP_FILL      = 3'd1,
    OP_INV_READ  = 3'd2,
    OP_INV_WRITE = 3'd3,
    OP_WALK      = 3'd4,
    OP_READBACK  = 3'd5
  } op_kind_t;

  // One operation as it travels P1 to P3. Fields that a kind does not use
  // are zero.
  typedef struct packed {
    logic                valid;
    op_kind_t            kind;
    logic                port;
    logic [WARP_W-1:0]   warp;
    logic [CTX_W-1:0]    ctx;
    logic [VA_W-1:0]     va;
    logic                lookup_l1;
    logic [1:0]          size;
    logic [PPN_W-1:0]    ppn;
    logic [PERM_W-1:0]   perm;
    logic [1:0]          status;
    logic                fill_write;
    logic                stale;
    logic                owner_found;
    logic [MQ_IDX_W-1:0] owner;
    logic [1:0]          inv_scope;
    logic [3:0]          macro;
  } l1_op_t;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  // VPN bits that lie below the page of the given size, as a mask of the
  // bits that a page match compares.
  function automatic logic [VPN_W-1:0] page_mask(input logic [1:0] size);
    case (size)
      SIZE_64K: page_mask = {{(VPN_W-4){1'b1}}, 4'b0};
      SIZE_2M:  page_mask = {{(VPN_W-9){1'b1}}, 9'b0};
      default:  page_mask = {VPN_W{1'b1}};
    endcase
  endfunction

  // Physical address of a translation.
  function automatic logic [PA_W-1:0] form_pa(input logic [PPN_W-1:0] ppn,
                                              input logic [1:0]       size,
                                              input logic [VA_W-1:0]  va);
    case (size)
      SIZE_64K: form_pa = {ppn[PPN_W-1:4], va[15:0]};
      SIZE_2M:  form_pa = {ppn[PPN_W-1:9], va[20:0]};
      default:  form_pa = {ppn, va[11:0]};
    endcase
  endfunction

  // Fault code of a translation from its permissions.
  function automatic logic [FAULT_W-1:0] perm_fault(input logic [PERM_W-1:0] perm);
    if (!perm[PERM_READ])
      perm_fault = FAULT_NOREAD;
    else if (!perm[PERM_WRITE])
      perm_fault = FAULT_READONLY;
    else
      perm_fault = FAULT_NONE;
  endfunction

endpackage
