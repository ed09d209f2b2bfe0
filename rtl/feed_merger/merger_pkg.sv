// Types and encodings shared by the merger core's modules
package merger_pkg;

    // Instrument states
    typedef enum logic [1:0] {
        ST_FREE     = 2'd0,
        ST_UNSYNCED = 2'd1,
        ST_ARMED    = 2'd2,
        ST_SYNCED   = 2'd3
    } inst_state_e;

    // Operations run by the sequencer; host opcodes 1 to 5 keep their OP_START values
    typedef enum logic [2:0] {
        OP_MESSAGE  = 3'd0,
        OP_INSERT   = 3'd1,
        OP_REMOVE   = 3'd2,
        OP_ARM      = 3'd3,
        OP_SNAPSHOT = 3'd4,
        OP_MOVE     = 3'd5,
        OP_TIMEOUT  = 3'd6
    } op_kind_e;

    // Descriptor types
    localparam logic [3:0] DT_MESSAGE = 4'd1;
    localparam logic [3:0] DT_RELEASE = 4'd2;
    localparam logic [3:0] DT_DROP    = 4'd3;
    localparam logic [3:0] DT_RESYNC  = 4'd4;

    // Verdicts
    localparam logic [3:0] V_APPLY    = 4'd0;
    localparam logic [3:0] V_TRIMMED  = 4'd1;
    localparam logic [3:0] V_STALE    = 4'd2;
    localparam logic [3:0] V_WAIT     = 4'd3;
    localparam logic [3:0] V_RESYNC   = 4'd4;
    localparam logic [3:0] V_ABORTED  = 4'd5;
    localparam logic [3:0] V_UNKNOWN  = 4'd6;
    localparam logic [3:0] V_CONTROL  = 4'd7;
    localparam logic [3:0] V_DUPLICATE = 4'd8;
    localparam logic [3:0] V_UNSYNCED = 4'd9;

    // Host operation results
    localparam logic [3:0] RES_OK        = 4'd0;
    localparam logic [3:0] RES_NOT_FOUND = 4'd1;
    localparam logic [3:0] RES_TAKEN     = 4'd2;
    localparam logic [3:0] RES_PARKED    = 4'd3;
    localparam logic [3:0] RES_TOO_MANY  = 4'd4;

    localparam int DEADLINE_BITS = 48;

    // State word of a slot
    typedef struct packed {
        logic [35:0]    spare;
        logic [7:0]     tail;
        logic [7:0]     head;
        logic [8:0]     count;
        logic           book;
        inst_state_e    state;
        logic [63:0]    last;
    } state_word_t;

    // Park record, one per waiting update
    typedef struct packed {
        logic [26:0]                spare;
        logic [7:0]                 next;
        logic                       timed;
        logic [DEADLINE_BITS-1:0]   deadline;
        logic [9:0]                 slot;
        logic [1:0]                 conn;
        logic [15:0]                length;
        logic [15:0]                seq;
        logic [63:0]                last_id;
        logic [63:0]                first_id;
    } park_record_t;

    // Trailer flags kept for the descriptor
    typedef struct packed {
        logic [1:0] control_opcode;
        logic       aborted;
        logic       name_valid;
        logic       ids_valid;
    } dsc_flags_t;

    // An operation in the lookup pipeline
    typedef struct packed {
        op_kind_e       kind;
        logic           lookup;
        logic [3:0]     verdict;
        logic           book;
        logic [127:0]   tag;
        logic [63:0]    first_id;
        logic [63:0]    last_id;
        logic [1:0]     conn;
        logic [15:0]    seq;
        logic [15:0]    length;
        dsc_flags_t     flags;
        logic [7:0]     record;
        logic [9:0]     slot;
    } op_t;

    // An event from the sequencer: a descriptor, a state write, or both
    typedef struct packed {
        logic           desc;
        logic           message;
        logic [3:0]     dtype;
        logic [3:0]     verdict;
        logic [1:0]     conn;
        logic [1:0]     tid;
        dsc_flags_t     flags;
        logic [15:0]    seq;
        logic [15:0]    length;
        logic [63:0]    first_id;
        logic [63:0]    last_id;
        logic [63:0]    apply_from;
        logic [63:0]    last_after;
        logic [127:0]   tag;
        logic [9:0]     slot;
        logic           write;
        state_word_t    word;
    } event_t;

endpackage
