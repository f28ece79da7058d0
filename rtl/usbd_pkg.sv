package usbd_pkg;

  // sizing
  localparam int NUM_EP = 12;
  localparam int CTX_W = 4;
  localparam int NUM_SLOTS = 16;
  localparam int SLOT_W = 4;
  localparam int WORD_W = 7;
  localparam int LEN_W = 11;
  localparam int SEQ_W = 5;
  localparam int BUF_READ_LATENCY = 4;

  // regions behind the hub gates
  localparam int NUM_REGIONS = 4;
  localparam int REG_LINK = 0;
  localparam int REG_BUF = 1;
  localparam int REG_TXN = 2;
  localparam int REG_DMA = 3;

  // link packet types and subtypes
  localparam logic [4:0] PT_TP = 5'h04;
  localparam logic [4:0] PT_DP = 5'h08;
  localparam logic [3:0] TP_ACK = 4'd1;
  localparam logic [3:0] TP_NRDY = 4'd2;
  localparam logic [3:0] TP_ERDY = 4'd3;
  localparam logic [3:0] TP_STATUS = 4'd4;
  localparam logic [3:0] TP_STALL = 4'd5;

  // command opcodes
  localparam logic [3:0] CMD_REG_WRITE = 4'd1;
  localparam logic [3:0] CMD_REG_READ = 4'd2;
  localparam logic [3:0] CMD_EP_CONFIG = 4'd3;
  localparam logic [3:0] CMD_EP_DISABLE = 4'd4;
  localparam logic [3:0] CMD_DOORBELL = 4'd5;
  localparam logic [3:0] CMD_EP_HALT = 4'd6;
  localparam logic [3:0] CMD_EP_CLEAR_HALT = 4'd7;
  localparam logic [3:0] CMD_CTRL_STATUS = 4'd8;

  // event types and status codes
  localparam logic [7:0] EVT_TRB_COMPLETE = 8'd1;
  localparam logic [7:0] EVT_SETUP = 8'd2;
  localparam logic [7:0] EVT_REG_VALUE = 8'd3;
  localparam logic [7:0] EVT_CMD_ERROR = 8'd4;
  localparam logic [7:0] EVT_EP_ERROR = 8'd5;
  localparam logic [3:0] EST_SUCCESS = 4'd0;
  localparam logic [3:0] EST_SHORT = 4'd1;
  localparam logic [3:0] EST_DMA_ERROR = 4'd2;
  localparam logic [3:0] EST_CUT_OFF = 4'd3;
  localparam logic [3:0] EST_DISABLED = 4'd4;
  localparam logic [3:0] EST_DROPPED = 4'd5;

  // endpoint configuration operations
  localparam logic [2:0] EPOP_CONFIG = 3'd0;
  localparam logic [2:0] EPOP_DISABLE = 3'd1;
  localparam logic [2:0] EPOP_HALT = 3'd2;
  localparam logic [2:0] EPOP_CLEAR_HALT = 3'd3;
  localparam logic [2:0] EPOP_CTRL_STATUS = 3'd4;

  // ring operations
  localparam logic [1:0] RINGOP_CONFIG = 2'd0;
  localparam logic [1:0] RINGOP_DISABLE = 2'd1;
  localparam logic [1:0] RINGOP_DOORBELL = 2'd2;

  // dma operations
  localparam logic [1:0] DMA_PAYLOAD_READ = 2'd0;
  localparam logic [1:0] DMA_PAYLOAD_WRITE = 2'd1;
  localparam logic [1:0] DMA_TRB_READ = 2'd2;
  localparam logic [1:0] DMA_EVENT_WRITE = 2'd3;

  typedef struct packed {
    logic [4:0] ptype;
    logic [3:0] subtype;
    logic [6:0] dev_addr;
    logic [3:0] ep_num;
    logic dir;
    logic rty;
    logic setup;
    logic eob;
    logic [SEQ_W-1:0] seq;
    logic [4:0] nump;
    logic [LEN_W-1:0] length;
  } link_hdr_t;

  typedef struct packed {
    logic accept;
    logic [SLOT_W-1:0] slot;
  } rx_grant_t;

  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic error;
    logic [63:0] data0;
  } rx_done_t;

  typedef struct packed {
    link_hdr_t hdr;
    logic [SLOT_W-1:0] slot;
    logic reissue;
  } tx_cmd_t;

  typedef struct packed {
    logic [CTX_W-1:0] ctx;
    logic [SLOT_W-1:0] slot;
  } pf_cmd_t;

  typedef struct packed {
    logic [CTX_W-1:0] ctx;
    logic [SLOT_W-1:0] slot;
    logic [LEN_W-1:0] len;
    logic error;
    logic cut;
  } in_pkt_t;

  // IN packets acknowledged by the host or dropped, and flushed contexts
  typedef struct packed {
    logic [NUM_SLOTS-1:0] ack;
    logic [NUM_SLOTS-1:0] drop;
    logic flush;
    logic [CTX_W-1:0] ctx;
    logic [3:0] status;
  } in_note_t;

  // a flush carries no packet: it ends the context's packets ahead of it
  typedef struct packed {
    logic [CTX_W-1:0] ctx;
    logic [SLOT_W-1:0] slot;
    logic [LEN_W-1:0] len;
    logic flush;
  } out_pkt_t;

  // empty answers a zero-length packet, which holds no slot
  typedef struct packed {
    logic [CTX_W-1:0] ctx;
    logic [SLOT_W-1:0] slot;
    logic error;
    logic empty;
  } out_done_t;

  typedef logic [127:0] evt_t;

  typedef struct packed {
    logic [2:0] op;
    logic [CTX_W-1:0] ctx;
    logic [3:0] ep_num;
    logic dir;
    logic [1:0] ep_type;
    logic [4:0] max_burst;
  } ep_cfg_t;

  typedef struct packed {
    logic [1:0] op;
    logic [CTX_W-1:0] ctx;
    logic [63:4] base;
    logic [3:0] size_log2;
    logic [15:0] enq;
  } ring_cfg_t;

  typedef struct packed {
    logic [1:0] op;
    logic [CTX_W-1:0] ctx;
    logic [SLOT_W-1:0] slot;
    logic [63:0] addr;
    logic [LEN_W-1:0] len;
    logic [127:0] data;
  } dma_req_t;

  typedef struct packed {
    logic [1:0] op;
    logic [CTX_W-1:0] ctx;
    logic [SLOT_W-1:0] slot;
    logic error;
    logic cut;
  } dma_cpl_t;

endpackage
