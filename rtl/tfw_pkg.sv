// Shared constants of the transform feedback writer.
package tfw_pkg;

    // TOKEN KINDS
    localparam logic [2:0] TOKEN_PRIMITIVE = 3'd0;
    localparam logic [2:0] TOKEN_QUERY     = 3'd1;
    localparam logic [2:0] TOKEN_BEGIN     = 3'd2;
    localparam logic [2:0] TOKEN_END       = 3'd3;
    localparam logic [2:0] TOKEN_BATCH     = 3'd4;

    // TOPOLOGY WORD TYPES
    localparam logic [3:0] WORD_INDEX  = 4'h1;
    localparam logic [3:0] WORD_DRAW   = 4'h2;
    localparam logic [3:0] WORD_BATCH  = 4'h3;
    localparam logic [3:0] WORD_CONFIG = 4'h4;
    localparam logic [3:0] WORD_BEGIN  = 4'h5;
    localparam logic [3:0] WORD_END    = 4'h6;
    localparam logic [3:0] WORD_QUERY  = 4'h7;

    // TOPOLOGIES
    localparam logic [2:0] TOPOLOGY_POINTS         = 3'd0;
    localparam logic [2:0] TOPOLOGY_LINE_LIST      = 3'd1;
    localparam logic [2:0] TOPOLOGY_LINE_STRIP     = 3'd2;
    localparam logic [2:0] TOPOLOGY_TRIANGLE_LIST  = 3'd3;
    localparam logic [2:0] TOPOLOGY_TRIANGLE_STRIP = 3'd4;
    localparam logic [2:0] TOPOLOGY_TRIANGLE_FAN   = 3'd5;

    // STATUS BITS
    localparam int STATUS_OVERFLOW          = 0;
    localparam int STATUS_CONFIG_IN_CAPTURE = 1;
    localparam int STATUS_BAD_WORD          = 2;
    localparam int STATUS_BAD_DECLARATION   = 3;
    localparam int STATUS_BAD_VERTEX        = 4;
    localparam int STATUS_AXI_ERROR         = 5;
    localparam int STATUS_CAPTURE_OPEN      = 7;

    // RESPONSE KINDS
    localparam logic [3:0] RESPONSE_QUERY = 4'h1;
    localparam logic [3:0] RESPONSE_END   = 4'h2;

endpackage
