// ----------------------------------------------------------------------------
// mkc_tb_pkg.sv
// Testbench types, stimulus queues and helpers
// ----------------------------------------------------------------------------

package mkc_tb_pkg;

  import mkc_pkg::*;

  // ==========================================================================
  // Time and state seen by every bench process
  // ==========================================================================

  longint unsigned cycle         = 0;   // core_clk rising edges since time zero
  longint unsigned ring_cycle    = 0;   // ring_clk rising edges since time zero
  bit              core_in_reset = 1;   // core_rst_n low, or released and not yet ready
  int unsigned     errors        = 0;

  // ==========================================================================
  // Stimulus queues
  // ==========================================================================

  typedef struct {
    logic [REQ_W-1:0] data;
    int unsigned      delay;       // idle cycles before the request is presented
  } req_item_t;

  typedef struct {
    logic [INV_W-1:0] data;
    int unsigned      delay;
  } inv_item_t;

  req_item_t   req_queue [PORTS][$];
  inv_item_t   inv_queue [$];
  logic [15:0] next_tag  [PORTS] = '{default: '0};
  logic [15:0] next_inv_id      = '0;

  // ==========================================================================
  // Pseudo-random numbers
  // ==========================================================================

  // A private generator keeps every simulator on the same sequence for a seed.
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void rng_seed(input longint unsigned seed);
    rng_state = seed ^ 64'h9E37_79B9_7F4A_7C15;
    if (rng_state == 0)
      rng_state = 1;
  endfunction

  function automatic longint unsigned rand64();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state;
  endfunction

  // Uniform in [low, high]
  function automatic longint unsigned rand_range(input longint unsigned low, input longint unsigned high);
    if (high <= low)
      return low;
    return low + (rand64() % (high - low + 1));
  endfunction

  function automatic bit rand_chance(input int unsigned percent);
    return (rand64() % 100) < percent;
  endfunction

  // Stateless mixer for the host image
  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // ==========================================================================
  // Request and result fields
  // ==========================================================================

  function automatic logic [REQ_W-1:0] make_request(input logic [31:0] key, input logic [63:0] va,
                                                    input logic [19:0] length, input logic [23:0] pd,
                                                    input logic [3:0] access, input logic [15:0] tag);
    logic [REQ_W-1:0] data;
    data = '0;
    data[REQ_KEY_LSB +: KEY_W] = key;
    data[REQ_VA_LSB  +: VA_W]  = va;
    data[REQ_LEN_LSB +: LEN_W] = length;
    data[REQ_PD_LSB  +: PD_W]  = pd;
    data[REQ_ACC_LSB +: ACC_W] = access;
    data[REQ_TAG_LSB +: TAG_W] = tag;
    return data;
  endfunction

  function automatic logic [31:0] req_key(input logic [REQ_W-1:0] data);
    return data[REQ_KEY_LSB +: KEY_W];
  endfunction

  function automatic logic [63:0] req_va(input logic [REQ_W-1:0] data);
    return data[REQ_VA_LSB +: VA_W];
  endfunction

  function automatic logic [19:0] req_length(input logic [REQ_W-1:0] data);
    return data[REQ_LEN_LSB +: LEN_W];
  endfunction

  function automatic logic [23:0] req_pd(input logic [REQ_W-1:0] data);
    return data[REQ_PD_LSB +: PD_W];
  endfunction

  function automatic logic [3:0] req_access(input logic [REQ_W-1:0] data);
    return data[REQ_ACC_LSB +: ACC_W];
  endfunction

  function automatic logic [15:0] req_tag(input logic [REQ_W-1:0] data);
    return data[REQ_TAG_LSB +: TAG_W];
  endfunction

  function automatic logic [INV_W-1:0] make_invalidate(input logic [31:0] key, input logic [15:0] id);
    logic [INV_W-1:0] data;
    data = '0;
    data[INV_KEY_LSB +: KEY_W]   = key;
    data[INV_ID_LSB  +: INVID_W] = id;
    return data;
  endfunction

  function automatic string status_name(input logic [3:0] status);
    case (status)
      ST_OK:         return "OK";
      ST_BAD_KEY:    return "BAD_KEY";
      ST_BOUNDS:     return "BOUNDS";
      ST_RIGHTS:     return "RIGHTS";
      ST_DOMAIN:     return "DOMAIN";
      ST_HOST_ERROR: return "HOST_ERROR";
      ST_NOT_MAPPED: return "NOT_MAPPED";
      ST_READ_ONLY:  return "READ_ONLY";
      default:       return $sformatf("code %0d", status);
    endcase
  endfunction

  // ==========================================================================
  // Queue helpers
  // ==========================================================================

  function automatic logic [15:0] take_tag(input int port);
    logic [15:0] tag;
    tag = next_tag[port];
    next_tag[port] = next_tag[port] + 1;
    return tag;
  endfunction

  function automatic void push_request(input int port, input logic [REQ_W-1:0] data, input int unsigned delay);
    req_item_t item;
    item.data  = data;
    item.delay = delay;
    req_queue[port].push_back(item);
  endfunction

  function automatic logic [15:0] push_invalidate(input logic [31:0] key, input int unsigned delay);
    inv_item_t   item;
    logic [15:0] id;
    id = next_inv_id;
    next_inv_id = next_inv_id + 1;
    item.data  = make_invalidate(key, id);
    item.delay = delay;
    inv_queue.push_back(item);
    return id;
  endfunction

  function automatic int unsigned queued_requests();
    int unsigned total;
    total = inv_queue.size();
    for (int port = 0; port < PORTS; port++)
      total += req_queue[port].size();
    return total;
  endfunction

  function automatic void flush_queues();
    for (int port = 0; port < PORTS; port++)
      req_queue[port].delete();
    inv_queue.delete();
  endfunction

  function automatic void bench_error(input string message);
    errors++;
    $error("%0d: %s", cycle, message);
  endfunction

endpackage
