// Thomsonite-RBX shared definitions

package rbx_pkg;

  // port numbers
  localparam int RING_A = 0;
  localparam int RING_B = 1;
  localparam int LAN_A = 2;
  localparam int LAN_B = 3;

  // frame limits, bytes including FCS
  localparam int MIN_FRAME_BYTES = 64;
  localparam int MAX_FRAME_BYTES = 1528;
  localparam int MAX_FRAME_BEATS = 191;

  // EtherTypes and trailer suffix
  localparam logic [15:0] ETH_HSR = 16'h892F;
  localparam logic [15:0] ETH_VLAN = 16'h8100;
  localparam logic [15:0] PRP_SUFFIX = 16'h88FB;

  // PRP LAN identities
  localparam logic [3:0] LAN_ID_A = 4'hA;
  localparam logic [3:0] LAN_ID_B = 4'hB;

  // buffer geometry, 128-bit words
  localparam int BUF_WORDS = 256;
  localparam int BUF_ADDR_W = 8;
  localparam int READERS = 3;

  // frame description that travels with a stored frame
  typedef struct packed {
    logic [10:0] bytes;
    logic [15:0] seq;
    logic [3:0]  path;
    logic [11:0] lsdu;
    logic        vlan;
  } frame_meta_t;

  // table request codes
  typedef enum logic [1:0] {
    TQ_NULL   = 2'd0,
    TQ_LOOKUP = 2'd1,
    TQ_COMMIT = 2'd2
  } tq_op_t;

  // one March step, broadcast from the BIST controller to every collar
  typedef struct packed {
    logic       en;
    logic       clear;
    logic       men;
    logic       wen;
    logic       ren;
    logic       port_b;
    logic [7:0] addr;
    logic       data;
    logic       cmp;
    logic       exp;
  } bist_step_t;

  // per-port event counters, index into the ev_* vectors
  localparam int EV_RX_FRAME = 0;
  localparam int EV_RX_FCS = 1;
  localparam int EV_RX_MALFORMED = 2;
  localparam int EV_RX_DUP = 3;
  localparam int EV_RX_OVERFLOW = 4;
  localparam int EV_RX_OWN = 5;
  localparam int EV_TX_FRAME = 6;
  localparam int EV_TX_SKIP = 7;
  localparam int EVENTS = 8;

endpackage
