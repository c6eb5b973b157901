// Shared sizes, codes and flit layouts of the directory slice.
package dir_pkg;

  // SIZES
  localparam int WAYS        = 16;   // way SRAMs per bank
  localparam int SETS        = 128;
  localparam int BANKS       = 4;
  localparam int TXNS        = 64;
  localparam int SEGMENTS    = 16;
  localparam int SEG_CORES   = 16;
  localparam int CORES       = 256;
  localparam int LINE_W      = 42;
  localparam int TAG_W       = 27;
  localparam int SET_W       = 7;
  localparam int CORE_W      = 8;
  localparam int TXN_W       = 6;
  localparam int DATA_W      = 32;
  localparam int FLIT_W      = 96;
  localparam int ACK_W       = 16;
  localparam int ENTRY_W     = 64;
  localparam int ENTRY_DATA_W = 57;

  // SCAN CHAINS PER LEVEL
  localparam int BANK_CHAINS    = 16;
  localparam int TRACKER_CHAINS = 80;
  localparam int TOP_CORE_CHAINS   = 36;
  localparam int TOP_FABRIC_CHAINS = 2;
  localparam int SCAN_CHAINS = BANKS * BANK_CHAINS + TRACKER_CHAINS + TOP_CORE_CHAINS + TOP_FABRIC_CHAINS;

  // BUFFERS AND CREDITS
  localparam int REQ_BUFFER   = 16;  // flits per request channel
  localparam int ACK_BUFFER   = 2;   // flits per ack channel
  localparam int RSP_QUEUE    = 16;  // flits per response channel
  localparam int INV_QUEUE    = 4;
  localparam int MSG_QUEUE    = 4;   // bank-to-tracker messages per bank
  localparam int TREQ_QUEUE   = 4;   // tracker requests waiting at the crossbar
  localparam int FREQ_QUEUE   = 4;   // fabric requests in the bridge

  // CORE RESET
  localparam int QUIET        = 1024;  // core cycles from the ingress credits to FLUSH

  // LINE ADDRESS FIELDS
  localparam int LINE_SLICE_LSB = 0;
  localparam int LINE_BANK_LSB  = 6;
  localparam int LINE_SET_LSB   = 8;
  localparam int LINE_TAG_LSB   = 15;

  // TRANSACTION NUMBERS
  // Bank b owns numbers 16b to 16b+15; 16b+15 is its eviction entry.
  localparam int POOL_PER_BANK = 15;
  localparam int POOL_SPARE    = 5;   // entries that only a request opening a transaction may take
  localparam int FLUSH_TXN     = 63;

  // ENTRY FIELDS (data bits 56:0, check bits 63:57)
  localparam int E_TAG_LSB    = 0;    // 27 bits
  localparam int E_STATE_LSB  = 27;   // 3 bits
  localparam int E_SEG_LSB    = 30;   // 4 bits
  localparam int E_PRES_LSB   = 34;   // 16 bits
  localparam int E_LINKV_BIT  = 50;
  localparam int E_LINKW_LSB  = 51;   // 4 bits
  localparam int E_FREE_LSB   = 55;   // 2 bits, written as zero
  localparam int E_CHECK_LSB  = 57;   // 7 bits

  // REPLACEMENT WORD FIELDS (data bits 56:0, check bits 63:57)
  localparam int R_PLRU_LSB   = 0;    // 15-bit tree
  localparam int R_CHAIN_LSB  = 15;   // one flag per way
  localparam int R_WAIT_LSB   = 31;   // 4 bits, requests of the set waiting for the bank or an eviction

  // ENTRY STATES
  localparam logic [2:0] ST_INVALID     = 3'b000;
  localparam logic [2:0] ST_SHARED      = 3'b001;
  localparam logic [2:0] ST_OWNED       = 3'b010;
  localparam logic [2:0] ST_BUSY_NEW    = 3'b100;
  localparam logic [2:0] ST_BUSY_SHARED = 3'b101;
  localparam logic [2:0] ST_BUSY_OWNED  = 3'b110;

  // REQUEST OPS (request flit)
  localparam logic [2:0] OP_RDS    = 3'd0;
  localparam logic [2:0] OP_RDX    = 3'd1;
  localparam logic [2:0] OP_WB     = 3'd2;
  localparam logic [2:0] OP_EVS    = 3'd3;
  localparam logic [2:0] OP_CFG_RD = 3'd4;
  localparam logic [2:0] OP_CFG_WR = 3'd5;
  localparam logic [2:0] OP_FLUSH_OPEN = 3'd6;   // the core has seen FLUSH; never answered

  // RESPONSE TYPES (response flit)
  localparam logic [3:0] RSP_GNT_S   = 4'd0;
  localparam logic [3:0] RSP_GNT_X   = 4'd1;
  localparam logic [3:0] RSP_WB_ACK  = 4'd2;
  localparam logic [3:0] RSP_EVS_ACK = 4'd3;
  localparam logic [3:0] RSP_RETRY   = 4'd4;
  localparam logic [3:0] RSP_CFG_ACK = 4'd5;
  localparam logic [3:0] RSP_ERR     = 4'd6;

  // INVALIDATION TYPES
  localparam logic [1:0] INV_SHARER   = 2'd0;
  localparam logic [1:0] INV_RECALL_S = 2'd1;
  localparam logic [1:0] INV_RECALL_I = 2'd2;
  localparam logic [1:0] INV_FLUSH    = 2'd3;

  // FABRIC OPS
  localparam logic [1:0] MEM_READ  = 2'd0;
  localparam logic [1:0] MEM_WRITE = 2'd1;

  // CONFIGURATION TARGETS AND REGISTERS
  localparam logic [2:0] CFG_TRACKER     = 3'd4;
  localparam logic [3:0] REG_WAY_DISABLE = 4'd0;
  localparam logic [3:0] REG_BANK_STATUS = 4'd1;
  localparam logic [3:0] REG_INJECT      = 4'd2;
  localparam logic [3:0] REG_TRK_STATUS  = 4'd0;
  localparam logic [3:0] REG_TRK_COUNTS  = 4'd1;

  // REQUEST FLIT
  localparam int RQ_OP_LSB    = 93;   // 3
  localparam int RQ_CORE_LSB  = 85;   // 8
  localparam int RQ_LINE_LSB  = 43;   // 42
  localparam int RQ_DATA_LSB  = 11;   // 32
  localparam int RQ_TGT_LSB   = 8;    // 3
  localparam int RQ_REG_LSB   = 4;    // 4

  // RESPONSE FLIT
  localparam int RS_TYPE_LSB  = 92;   // 4
  localparam int RS_CORE_LSB  = 84;   // 8
  localparam int RS_LINE_LSB  = 42;   // 42
  localparam int RS_DATA_LSB  = 10;   // 32

  // INVALIDATION FLIT
  localparam int IV_TYPE_LSB  = 94;   // 2
  localparam int IV_SEG_LSB   = 90;   // 4
  localparam int IV_MASK_LSB  = 74;   // 16
  localparam int IV_LINE_LSB  = 32;   // 42
  localparam int IV_EPOCH_BIT = 31;
  localparam int IV_TXN_LSB   = 25;   // 6

  // ACK FLIT
  localparam int AK_EPOCH_BIT = 15;
  localparam int AK_TXN_LSB   = 9;    // 6
  localparam int AK_COUNT_LSB = 4;    // 5
  localparam int AK_WB_BIT    = 3;

  // FABRIC FLITS
  localparam int MQ_OP_LSB    = 94;   // 2
  localparam int MQ_EPOCH_BIT = 93;
  localparam int MQ_TXN_LSB   = 87;   // 6
  localparam int MQ_LINE_LSB  = 45;   // 42
  localparam int MQ_DATA_LSB  = 13;   // 32
  localparam int MQ_ERROR_BIT = 12;   // response only

  // BANK PASS KINDS (hub to bank)
  localparam logic [2:0] PASS_CORE    = 3'd0;
  localparam logic [2:0] PASS_UPDATE  = 3'd1;
  localparam logic [2:0] PASS_REPLAY  = 3'd2;
  localparam logic [2:0] PASS_EVDONE  = 3'd3;
  localparam logic [2:0] PASS_CFG_RD  = 3'd4;
  localparam logic [2:0] PASS_CFG_WR  = 3'd5;

  // TRACKER MESSAGE KINDS (bank to tracker)
  localparam logic [3:0] MSG_MISS     = 4'd0;  // fabric read, then grant
  localparam logic [3:0] MSG_INVAL    = 4'd1;  // invalidate sharers or recall the owner, then grant
  localparam logic [3:0] MSG_WB       = 4'd2;  // fabric write, then WB_ACK
  localparam logic [3:0] MSG_WB_MATCH = 4'd3;  // writeback met a busy line
  localparam logic [3:0] MSG_DEFER    = 4'd4;  // line busy: wait behind its transaction
  localparam logic [3:0] MSG_EVICT    = 4'd5;  // evict a victim chain, request waits for it
  localparam logic [3:0] MSG_WAIT     = 4'd6;  // no victim or eviction entry: wait for the bank
  localparam logic [3:0] MSG_DONE     = 4'd7;  // a tracker pass finished its request in the bank

  // TRACKER REQUEST KINDS (tracker to crossbar)
  localparam logic [2:0] TREQ_UPDATE  = 3'd1;
  localparam logic [2:0] TREQ_REPLAY  = 3'd2;
  localparam logic [2:0] TREQ_EVDONE  = 3'd3;
  localparam logic [2:0] TREQ_RSP     = 3'd6;  // a response of the tracker's own

endpackage
