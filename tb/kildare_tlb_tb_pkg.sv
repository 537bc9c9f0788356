// ----------------------------------------------------------------------------
// kildare_tlb_tb_pkg.sv  Testbench types, page table and address arithmetic
// ----------------------------------------------------------------------------
package kildare_tlb_tb_pkg;

  // --------------------------------------------------------------------------
  // Codes
  // --------------------------------------------------------------------------
  localparam logic [2:0] FAULT_OK         = 3'd0;
  localparam logic [2:0] FAULT_READ_ONLY  = 3'd1;
  localparam logic [2:0] FAULT_NOT_MAPPED = 3'd2;
  localparam logic [2:0] FAULT_MMU_ERROR  = 3'd3;
  localparam logic [2:0] FAULT_PARITY     = 3'd4;
  localparam logic [2:0] FAULT_NO_READ    = 3'd5;

  localparam logic [1:0] STATUS_OK         = 2'd0;
  localparam logic [1:0] STATUS_NOT_MAPPED = 2'd1;
  localparam logic [1:0] STATUS_MMU_ERROR  = 2'd2;
  localparam logic [1:0] STATUS_RESERVED   = 2'd3;

  localparam logic [1:0] KIND_OK       = 2'd0;
  localparam logic [1:0] KIND_UNMAPPED = 2'd1;
  localparam logic [1:0] KIND_ERROR    = 2'd2;

  localparam logic [1:0] SIZE_4K  = 2'd0;
  localparam logic [1:0] SIZE_64K = 2'd1;
  localparam logic [1:0] SIZE_2M  = 2'd2;

  localparam logic [1:0] SCOPE_PAGE    = 2'd0;
  localparam logic [1:0] SCOPE_CONTEXT = 2'd1;
  localparam logic [1:0] SCOPE_ALL     = 2'd2;

  localparam int PORTS = 2;
  localparam int WARPS = 32;
  localparam int NEVER = 32'h7fff_ffff;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [7:0] REG_ID        = 8'h00;
  localparam logic [7:0] REG_CTRL      = 8'h01;
  localparam logic [7:0] REG_STATUS    = 8'h02;
  localparam logic [7:0] REG_INJECT    = 8'h03;
  localparam logic [7:0] REG_L0_SELECT = 8'h04;
  localparam logic [7:0] REG_L0_DATA0  = 8'h05;
  localparam logic [7:0] REG_L0_DATA1  = 8'h06;
  localparam logic [7:0] REG_L0_DATA2  = 8'h07;
  localparam logic [7:0] REG_L1_SELECT = 8'h08;
  localparam logic [7:0] REG_L1_STATUS = 8'h09;
  localparam logic [7:0] REG_L1_DATA0  = 8'h0A;
  localparam logic [7:0] REG_L1_DATA1  = 8'h0B;
  localparam logic [7:0] REG_LSU_BASE  = 8'h10;
  localparam logic [7:0] REG_TEX_BASE  = 8'h20;

  localparam logic [31:0] ID_VALUE     = 32'h4B54_4C42;
  localparam logic [31:0] CTRL_DEFAULT = 32'h0000_000F;

  localparam int CNT_LOOKUPS       = 0;
  localparam int CNT_FILTER_HITS   = 1;
  localparam int CNT_L0_HITS       = 2;
  localparam int CNT_L1_HITS       = 3;
  localparam int CNT_MISSES        = 4;
  localparam int CNT_MERGES        = 5;
  localparam int CNT_FILLS         = 6;
  localparam int CNT_INVALIDATIONS = 7;
  localparam int CNT_PARITY_ERRORS = 8;

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [1:0]  kind;
    logic [1:0]  size;
    logic [35:0] base;
    logic [27:0] ppn;
    logic [2:0]  perm;
  } page_t;

  typedef struct packed {
    logic  present;
    page_t page;
  } page_key_t;

  typedef struct packed {
    logic [35:0] vpn;
    logic [3:0]  ctx;
    logic [27:0] ppn;
    logic [1:0]  size;
    logic [2:0]  perm;
    logic [1:0]  status;
  } fill_t;

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------
  function automatic logic [31:0] xorshift32(logic [31:0] x);
    logic [31:0] y;
    y = x;
    y = y ^ (y << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  // --------------------------------------------------------------------------
  // Address arithmetic
  // --------------------------------------------------------------------------
  function automatic int page_shift(logic [1:0] size);
    case (size)
      SIZE_64K: return 4;
      SIZE_2M:  return 9;
      default:  return 0;
    endcase
  endfunction

  function automatic logic [35:0] page_base(logic [35:0] vpn, logic [1:0] size);
    return (vpn >> page_shift(size)) << page_shift(size);
  endfunction

  function automatic logic same_page(logic [35:0] a, logic [35:0] b, logic [1:0] size);
    return ((a ^ b) >> page_shift(size)) == 36'd0;
  endfunction

  function automatic logic [27:0] clear_low_ppn(logic [27:0] ppn, logic [1:0] size);
    return (ppn >> page_shift(size)) << page_shift(size);
  endfunction

  function automatic logic [39:0] compose_pa(logic [27:0] ppn, logic [1:0] size, logic [47:0] va);
    logic [39:0] offset_mask;
    offset_mask = (40'd1 << (12 + page_shift(size))) - 40'd1;
    return ({ppn, 12'h000} & ~offset_mask) | (va[39:0] & offset_mask);
  endfunction

  function automatic logic [2:0] perm_fault(logic [2:0] perm);
    if (!perm[0])
      return FAULT_NO_READ;
    if (!perm[1])
      return FAULT_READ_ONLY;
    return FAULT_OK;
  endfunction

  function automatic void page_answer(page_t page, logic [47:0] va,
                                      output logic [2:0] fault, output logic [39:0] pa);
    case (page.kind)
      KIND_OK: begin
        fault = perm_fault(page.perm);
        pa    = compose_pa(page.ppn, page.size, va);
      end
      KIND_ERROR: begin
        fault = FAULT_MMU_ERROR;
        pa    = 40'd0;
      end
      default: begin
        fault = FAULT_NOT_MAPPED;
        pa    = 40'd0;
      end
    endcase
  endfunction

  function automatic logic parity_of(logic [63:0] word);
    return ^word;
  endfunction

  // --------------------------------------------------------------------------
  // Workload page table
  // --------------------------------------------------------------------------
  // Region VPN[35:28] sets the page size, and regions above 2 are not mapped.
  function automatic page_t hash_page(logic [3:0] ctx, logic [35:0] vpn);
    page_t       page;
    logic [7:0]  region;
    logic [1:0]  size;
    logic [31:0] number;
    logic [31:0] mixed;
    region = vpn[35:28];
    page   = '0;
    if (region > 8'd2) begin
      page.kind = KIND_UNMAPPED;
      page.base = vpn;
      return page;
    end
    size   = region[1:0];
    number = 32'({4'h0, vpn[27:0]} >> page_shift(size));
    mixed  = number * 32'h9E37_79B1 + 32'(ctx) * 32'h7F4A_7C15 + 32'(size) * 32'h632B_E5AB;
    mixed  = mixed ^ (mixed >> 15);
    page.kind = KIND_OK;
    page.size = size;
    page.base = page_base(vpn, size);
    page.ppn  = clear_low_ppn(mixed[27:0], size);
    case (mixed[31:28])
      4'd0:    page.perm = 3'b001;
      4'd1:    page.perm = 3'b010;
      4'd2, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7:
               page.perm = 3'b011;
      default: page.perm = 3'b111;
    endcase
    return page;
  endfunction

  // Base VA of page number n of a size, in the region of that size.
  function automatic logic [47:0] page_va(logic [1:0] size, logic [31:0] number);
    logic [47:0] va;
    va = (48'(size) << 40) | (48'(number) << (12 + page_shift(size)));
    return va;
  endfunction

  function automatic logic [47:0] page_bytes_mask(logic [1:0] size);
    return (48'd1 << (12 + page_shift(size))) - 48'd1;
  endfunction

  // Workload pages, as {ctx, size, number}
  function automatic logic [37:0] hot_page(int k);
    logic [1:0] size;
    case (k % 4)
      2:       size = SIZE_64K;
      3:       size = SIZE_2M;
      default: size = SIZE_4K;
    endcase
    return {4'd1, size, 32'(32'h40 + k)};
  endfunction

  function automatic logic [37:0] cold_page(int j);
    if (j % 8 == 0)
      return {4'd2, SIZE_64K, 32'(32'h800 + (j >> 3))};
    return {4'd2, SIZE_4K, 32'(32'h2_0000 + j)};
  endfunction

  function automatic logic [37:0] l1_page(int k);
    return {4'd1, SIZE_4K, 32'(32'h1000 + k)};
  endfunction

endpackage
