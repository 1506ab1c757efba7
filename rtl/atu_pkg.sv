// Woodchuck-ATU shared types

package atu_pkg;

  // sizes
  localparam int PORTS = 4;
  localparam int SLOTS = 16;
  localparam int WAYS = 8;
  localparam int SETS = 128;
  localparam int MISS_ENTRIES = 8;
  localparam int WALKS = 8;
  localparam int LARGE_ENTRIES = 12;

  // response status
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_TRANSLATION_FAULT = 2'd1;
  localparam logic [1:0] STATUS_PERMISSION_FAULT = 2'd2;
  localparam logic [1:0] STATUS_BUS_ERROR = 2'd3;

  // shootdown kinds
  localparam logic [1:0] SHOOTDOWN_ALL = 2'd0;
  localparam logic [1:0] SHOOTDOWN_CONTEXT = 2'd1;
  localparam logic [1:0] SHOOTDOWN_PAGE = 2'd2;

  // request from a port to a bank
  typedef struct packed {
    logic [1:0] port;
    logic [3:0] slot;
    logic write;
    logic [6:0] ctx;
    logic [47:0] va;
  } atu_request_t;

  // hit result, fixed latency back to the port
  typedef struct packed {
    logic [3:0] slot;
    logic [1:0] status;
    logic [7:0] peer;
    logic [39:0] pa;
  } atu_result_t;

  // miss answer, with the large-page refill it carries
  typedef struct packed {
    logic [3:0] slot;
    logic [1:0] status;
    logic [7:0] peer;
    logic [39:0] pa;
    logic large_refill;
    logic [6:0] large_ctx;
    logic [47:29] large_vpn;
    logic [7:0] large_peer;
    logic [39:29] large_pfn;
    logic large_writable;
  } atu_answer_t;

  // walk request from a bank miss queue
  typedef struct packed {
    logic [1:0] bank;
    logic [2:0] entry;
    logic [6:0] ctx;
    logic [47:16] vpn;
  } atu_walk_request_t;

  // walk result, broadcast to every bank
  typedef struct packed {
    logic [1:0] bank;
    logic [2:0] entry;
    logic [1:0] status;
    logic large_page;
    logic refill;
    logic [7:0] peer;
    logic [39:16] pfn;
    logic writable;
  } atu_walk_result_t;

  // shootdown command in progress
  typedef struct packed {
    logic [1:0] kind;
    logic [6:0] ctx;
    logic [47:16] vpn;
  } atu_shootdown_t;

  // TLB entry as stored in a way
  typedef struct packed {
    logic [6:0] ctx;
    logic [47:24] vpn;
    logic [7:0] peer;
    logic [39:16] pfn;
    logic writable;
  } atu_tlb_entry_t;

endpackage
