// Cluster-level reference: register map, egress mapping, table snapshots and fetch counts
package scp_cluster_ref_pkg;

  import scp_ref_pkg::*;

  localparam int TILES = 8;
  localparam int EVENTS = 6;

  // Register map
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_STATUS         = 12'h004;
  localparam logic [11:0] REG_CONTROL        = 12'h008;
  localparam logic [11:0] REG_UPDATE_STATUS  = 12'h00C;
  localparam logic [11:0] REG_UPDATE_BEGIN   = 12'h010;
  localparam logic [11:0] REG_UPDATE_END     = 12'h014;
  localparam logic [11:0] REG_UPDATING_LO    = 12'h018;
  localparam logic [11:0] REG_UPDATING_HI    = 12'h01C;
  localparam logic [11:0] REG_WINDOW_SELECT  = 12'h020;
  localparam logic [11:0] REG_WINDOW_DATA0   = 12'h024;
  localparam logic [11:0] REG_WINDOW_COMMAND = 12'h034;
  localparam logic [11:0] REG_EVENT          = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h5343_5001;
  localparam logic [31:0] CONTROL_MASK = 32'h0000_00FF;
  localparam logic [31:0] WINDOW_SELECT_MASK = 32'h0000_0F3F;
  localparam logic [31:0] WINDOW_WRITE = 32'd1;
  localparam logic [31:0] WINDOW_READ = 32'd2;

  // Event numbers
  localparam int EVENT_CAPSULE = 0;
  localparam int EVENT_DESCRIPTOR = 1;
  localparam int EVENT_MALFORMED = 2;
  localparam int EVENT_COMMAND_ERROR = 3;
  localparam int EVENT_MISS = 4;
  localparam int EVENT_COMPLETION_ERROR = 5;

  function automatic logic [11:0] event_address(int tile, int e);
    return REG_EVENT + 12'(32 * tile + 4 * e);
  endfunction

  function automatic logic [11:0] window_data_address(int word);
    return REG_WINDOW_DATA0 + 12'(4 * word);
  endfunction

  function automatic logic [31:0] window_select(int n, int i);
    logic [31:0] s;
    s = '0;
    s[5:0] = 6'(n);
    s[11:8] = 4'(i);
    return s;
  endfunction

  // Egress stream and SQID fields of a completion entry
  function automatic int egress_stream(int tile);
    return tile / 4;
  endfunction

  function automatic int cqe_tile(logic [127:0] c);
    return int'(c[86:84]);
  endfunction

  function automatic logic [8:0] cqe_sqid_upper(logic [127:0] c);
    return c[95:87];
  endfunction

  // A snapshot of the whole extent table
  function automatic scp_ref_model copy_model(scp_ref_model m);
    scp_ref_model c;
    c = new();
    for (int n = 0; n < NAMESPACES; n++) begin
      for (int i = 0; i < EXTENTS; i++) begin
        c.write_extent(n, i, m.read_extent(n, i));
      end
    end
    return c;
  endfunction

  // Extents installed in one tile, for the expected number of fetches. This holds only while the tile never has
  // to evict, that is while it touches no more distinct extents than the smallest accepted cache depth (8).
  class scp_cluster_cache_model;
    bit cached[NAMESPACES][EXTENTS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int n = 0; n < NAMESPACES; n++) begin
        invalidate(n);
      end
    endfunction

    function void invalidate(int n);
      for (int i = 0; i < EXTENTS; i++) begin
        cached[n][i] = 0;
      end
    endfunction

    function int distinct();
      int count;
      count = 0;
      for (int n = 0; n < NAMESPACES; n++) begin
        for (int i = 0; i < EXTENTS; i++) begin
          count += int'(cached[n][i]);
        end
      end
      return count;
    endfunction

    // Fetches of one looked-up command: group 0 up to the covering group for each extent not yet cached,
    // all four groups for an uncovered block
    function int fetches(scp_ref_model m, scp_ref_command c);
      int count;
      int i;
      logic [35:0] b;
      logic [127:0] e;
      count = 0;
      if (c.decode_error) begin
        return 0;
      end
      b = c.first_block;
      forever begin
        i = m.covering(int'(c.ns), b);
        if (i < 0) begin
          return count + 4;
        end
        if (!cached[c.ns][i]) begin
          count += i / 4 + 1;
          cached[c.ns][i] = 1;
        end
        e = m.read_extent(int'(c.ns), i);
        if (extent_end(e) >= c.last_block) begin
          return count;
        end
        b = extent_end(e) + 36'd1;
      end
    endfunction
  endclass

endpackage
