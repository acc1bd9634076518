package mbe_tb_pkg;

  // {tuser, tlast, tdata} as in the case files
  typedef logic [41:0] beat_t;

  typedef struct {
    int unsigned beat_index;
    logic [7:0] address;
    logic [31:0] data;
  } reg_write_t;

  localparam int TILE_PIXELS = 2048;
  localparam int TILE_WIDTH = 64;
  localparam int CLEAR_ENTRIES = 128;

  // register map
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_COMMIT = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_TILES = 8'h0C;
  localparam logic [7:0] ADDR_ERR = 8'h10;
  localparam logic [7:0] ADDR_IRQ_EN = 8'h14;
  localparam logic [7:0] ADDR_P_CTRL = 8'h18;
  localparam logic [7:0] ADDR_P_WFLOOR = 8'h1C;
  localparam logic [7:0] ADDR_P_A0 = 8'h20;
  localparam logic [7:0] ADDR_P_B0 = 8'h44;
  localparam logic [7:0] ADDR_DONE = 8'h68;
  localparam logic [7:0] ADDR_ID = 8'h7C;
  localparam logic [31:0] ID_VALUE = 32'h4D42_0104;

  // register fields
  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_GATE_OFF = 32'h2;
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_PENDING = 1;
  localparam int STATUS_CLEARING = 2;
  localparam int STATUS_MAP_IDLE = 3;
  localparam int STATUS_BLUR = 4;
  localparam logic [31:0] ERR_WFLOOR = 32'h1;
  localparam logic [31:0] ERR_SAT = 32'h2;
  localparam logic [31:0] ERR_STREAM = 32'h4;
  localparam logic [31:0] DONE_TILE = 32'h1;
  localparam logic [31:0] IRQ_EN_DONE = 32'h8;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // header beats
  localparam logic [1:0] KIND_TILE = 2'b00;
  localparam logic [1:0] KIND_INVALID = 2'b10;

  function automatic bit is_pending(logic [7:0] address);
    return address >= ADDR_P_CTRL && address <= 8'h64;
  endfunction

  function automatic bit is_read_write(logic [7:0] address);
    return address == ADDR_CTRL || address == ADDR_IRQ_EN || is_pending(address);
  endfunction

  function automatic bit is_mapped(logic [7:0] address);
    return address[1:0] == 2'b00 && (address <= ADDR_DONE || address == ADDR_ID);
  endfunction

  function automatic logic [31:0] field_mask(logic [7:0] address);
    case (address)
      ADDR_CTRL: return 32'h3;
      ADDR_COMMIT: return 32'h1;
      ADDR_STATUS: return 32'h1F;
      ADDR_ERR: return 32'h7;
      ADDR_IRQ_EN: return 32'hF;
      ADDR_DONE: return 32'h1;
      ADDR_P_CTRL: return 32'h1;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  // register-file reset values, STATUS and TILES aside
  function automatic logic [31:0] reset_value(logic [7:0] address);
    case (address)
      ADDR_COMMIT: return 32'h1;
      ADDR_P_WFLOOR: return 32'h0010_0000;
      ADDR_P_A0, ADDR_P_B0: return 32'h0010_0000;
      ADDR_P_A0 + 8'd16, ADDR_P_B0 + 8'd16: return 32'h0010_0000;
      ADDR_P_A0 + 8'd32, ADDR_P_B0 + 8'd32: return 32'h1000_0000;
      ADDR_ID: return ID_VALUE;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic string register_name(logic [7:0] address);
    case (address)
      ADDR_CTRL: return "CTRL";
      ADDR_COMMIT: return "COMMIT";
      ADDR_STATUS: return "STATUS";
      ADDR_TILES: return "TILES";
      ADDR_ERR: return "ERR";
      ADDR_IRQ_EN: return "IRQ_EN";
      ADDR_P_CTRL: return "P_CTRL";
      ADDR_P_WFLOOR: return "P_WFLOOR";
      ADDR_DONE: return "DONE";
      ADDR_ID: return "ID";
      default: begin
        if (address >= ADDR_P_A0 && address < ADDR_P_B0)
          return $sformatf("P_A%0d", (address - ADDR_P_A0) / 4);
        if (address >= ADDR_P_B0 && address <= 8'h64)
          return $sformatf("P_B%0d", (address - ADDR_P_B0) / 4);
        return $sformatf("0x%02h", address);
      end
    endcase
  endfunction

  // resets and the transfers that they can interrupt
  typedef enum int {
    RESET_CORE,
    RESET_REGS,
    RESET_BOTH
  } reset_kind_t;

  typedef enum int {
    TRANSFER_ERR_CLEAR,
    TRANSFER_ENABLE,
    TRANSFER_READ,
    TRANSFER_COMMIT
  } transfer_t;

  function automatic string reset_kind_name(reset_kind_t kind);
    case (kind)
      RESET_CORE: return "rst_n";
      RESET_REGS: return "axil_rst_n";
      default: return "both resets";
    endcase
  endfunction

  function automatic string transfer_name(transfer_t transfer);
    case (transfer)
      TRANSFER_ERR_CLEAR: return "ERR clear";
      TRANSFER_ENABLE: return "ENABLE to s_axis_tready";
      TRANSFER_READ: return "STATUS, TILES and ERR reads";
      default: return "COMMIT.GO and its return";
    endcase
  endfunction

  function automatic bit resets_core(reset_kind_t kind);
    return kind != RESET_REGS;
  endfunction

  function automatic bit resets_regs(reset_kind_t kind);
    return kind != RESET_CORE;
  endfunction

  function automatic beat_t invalid_header(bit last);
    beat_t beat;
    beat = '0;
    beat[41] = 1'b1;
    beat[40] = last;
    beat[39:38] = KIND_INVALID;
    return beat;
  endfunction

  // xorshift32, one state per stream of decisions
  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic beat_t tile_header(int tile_x, int tile_y, bit sof, bit last);
    beat_t beat;
    beat = '0;
    beat[41] = 1'b1;
    beat[40] = last;
    beat[39:38] = KIND_TILE;
    beat[7:0] = tile_x[7:0];
    beat[15:8] = tile_y[7:0];
    beat[16] = sof;
    return beat;
  endfunction

  function automatic bit is_tile_header(beat_t beat);
    return beat[41] && beat[39:38] == KIND_TILE;
  endfunction

  // case files, one hex word a line
  function automatic int load_beats(string path, ref beat_t beats[$]);
    int fd;
    string line;
    logic [43:0] value;
    beats.delete();
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "%h", value) == 1)
        beats.push_back(value[41:0]);
    end
    $fclose(fd);
    return beats.size();
  endfunction

  function automatic int load_writes(string path, ref reg_write_t writes[$]);
    int fd;
    string line;
    logic [79:0] value;
    reg_write_t entry;
    bit terminated;
    writes.delete();
    terminated = 0;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    while (!terminated && $fgets(line, fd) > 0) begin
      if ($sscanf(line, "%h", value) == 1) begin
        if (value == {80{1'b1}}) begin
          terminated = 1;
        end else begin
          entry.beat_index = value[79:48];
          entry.address = value[39:32];
          entry.data = value[31:0];
          writes.push_back(entry);
        end
      end
    end
    $fclose(fd);
    return terminated ? writes.size() : -2;
  endfunction

  function automatic int load_meta(string path, ref longint meta[string]);
    int fd;
    string line;
    string key;
    longint value;
    meta.delete();
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "%s %d", key, value) == 2)
        meta[key] = value;
    end
    $fclose(fd);
    return meta.num();
  endfunction

endpackage
