package dsv_tb_pkg;

  typedef struct packed {
    bit [1:0] format;
    bit plane;
    bit [31:0] depth_base;
    bit [31:0] meta_base;
    bit [31:0] depth_clear;
    bit [7:0] stencil_clear;
  } descriptor_t;

  class model;

    // surface memory
    static bit [31:0] memory_seed;
    static bit [255:0] override_data [bit [26:0]];
    static bit [31:0] override_mask [bit [26:0]];

    static function bit [31:0] mix(bit [31:0] value);
      bit [31:0] x;
      x = value;
      x = x ^ (x >> 16);
      x = x * 32'h7feb352d;
      x = x ^ (x >> 15);
      x = x * 32'h846ca68b;
      x = x ^ (x >> 16);
      return x;
    endfunction

    static function bit [255:0] memory_beat(bit [26:0] address);
      bit [255:0] beat;
      bit [31:0] key;
      key = mix({address, 5'd0} ^ mix(memory_seed));
      for (int w = 0; w < 8; w++) begin
        beat[32*w +: 32] = mix(key + 32'h9e3779b9 * 32'(w + 1));
      end
      if (override_mask.exists(address)) begin
        for (int k = 0; k < 32; k++) begin
          if (override_mask[address][k]) begin
            beat[8*k +: 8] = override_data[address][8*k +: 8];
          end
        end
      end
      return beat;
    endfunction

    static function bit [7:0] memory_byte(bit [31:0] address);
      bit [255:0] beat;
      beat = memory_beat(address[31:5]);
      return beat[8*address[4:0] +: 8];
    endfunction

    static function void write_memory_byte(bit [31:0] address, bit [7:0] value);
      bit [26:0] beat_address;
      beat_address = address[31:5];
      if (!override_mask.exists(beat_address)) begin
        override_mask[beat_address] = '0;
        override_data[beat_address] = '0;
      end
      override_mask[beat_address][address[4:0]] = 1'b1;
      override_data[beat_address][8*address[4:0] +: 8] = value;
    endfunction

    static function void write_memory_word(bit [31:0] address, bit [31:0] value);
      for (int k = 0; k < 4; k++) begin
        write_memory_byte(address + 32'(k), value[8*k +: 8]);
      end
    endfunction

    // tiles and metadata
    static function bit [31:0] tile_size(descriptor_t d);
      return (d.format == 2'd3) ? 32'd512 : 32'd256;
    endfunction

    static function bit [31:0] tile_address(descriptor_t d, bit [23:0] tile);
      return {d.depth_base[31:9], 9'd0} + 32'(tile) * tile_size(d);
    endfunction

    static function bit [31:0] meta_address(descriptor_t d, bit [23:0] tile);
      return d.meta_base + 32'(tile >> 1);
    endfunction

    static function bit [3:0] meta_nibble(descriptor_t d, bit [23:0] tile);
      bit [7:0] value;
      value = memory_byte(meta_address(d, tile));
      return tile[0] ? value[7:4] : value[3:0];
    endfunction

    static function void set_meta_nibble(descriptor_t d, bit [23:0] tile, bit [3:0] nibble);
      bit [31:0] address;
      bit [7:0] value;
      address = meta_address(d, tile);
      value = memory_byte(address);
      if (tile[0]) begin
        value[7:4] = nibble;
      end else begin
        value[3:0] = nibble;
      end
      write_memory_byte(address, value);
    endfunction

    static function int fetch_beats(descriptor_t d, bit [23:0] tile);
      bit [3:0] nibble;
      bit [1:0] mode;
      bit flag;
      nibble = meta_nibble(d, tile);
      mode = nibble[1:0];
      flag = nibble[2];
      if (d.format == 2'd3) begin
        if (flag && mode == 2'd0) return 0;
        if (flag && mode == 2'd1) return 3;
        if (flag && mode == 2'd2) return 5;
        return 16;
      end
      case (mode)
        2'd0: return (d.format == 2'd0 && !flag) ? 8 : 0;
        2'd1: return 3;
        2'd2: return 5;
        default: return 8;
      endcase
    endfunction

    // stored words
    static function int texel_block(bit [5:0] offset);
      return int'(offset[5:4]) * 2 + int'(offset[2]);
    endfunction

    static function int texel_index(bit [5:0] offset);
      return int'(offset[3]) * 4 + int'(offset[1:0]);
    endfunction

    static function bit [31:0] raw_word32(bit [31:0] address, bit [5:0] offset);
      bit [255:0] beat;
      beat = memory_beat(address[31:5] + 27'(texel_block(offset)));
      return beat[32*texel_index(offset) +: 32];
    endfunction

    static function bit [63:0] raw_word64(bit [31:0] address, bit [5:0] offset);
      bit [255:0] beat;
      beat = memory_beat(address[31:5] + 27'(2 * texel_block(offset) + int'(offset[3])));
      return beat[64*offset[1:0] +: 64];
    endfunction

    static function bit [31:0] delta_word(bit [31:0] address, bit [5:0] offset, bit wide);
      bit [255:0] beat;
      bit [31:0] base;
      bit [31:0] delta;
      int n;
      n = texel_block(offset) * 8 + texel_index(offset);
      beat = memory_beat(address[31:5]);
      base = beat[31:0];
      if (wide) begin
        beat = memory_beat(address[31:5] + 27'(1 + n / 16));
        delta = 32'(beat[16*(n % 16) +: 16]);
      end else begin
        beat = memory_beat(address[31:5] + 27'(1 + n / 32));
        delta = 32'(beat[8*(n % 32) +: 8]);
      end
      return base + delta;
    endfunction

    static function bit [31:0] d24_to_float(bit [23:0] depth);
      int lz;
      bit [23:0] normal;
      bit [23:0] sum;
      if (depth == 24'd0) return 32'h0;
      if (depth == 24'hffffff) return 32'h3f800000;
      lz = 0;
      while (!depth[23 - lz]) begin
        lz++;
      end
      normal = depth << lz;
      sum = normal + 24'd1;
      return {1'b0, 8'(126 - lz), sum[22:0]};
    endfunction

    // one texel as the view returns it
    static function bit [31:0] texel_value(descriptor_t d, bit [23:0] tile, bit [5:0] offset);
      bit [31:0] address;
      bit [3:0] nibble;
      bit [1:0] mode;
      bit flag;
      bit [31:0] word;
      bit [31:0] stored;
      bit [63:0] pair;
      bit [31:0] depth;
      bit [7:0] stencil;
      address = tile_address(d, tile);
      nibble = meta_nibble(d, tile);
      mode = nibble[1:0];
      flag = nibble[2];
      if (d.format != 2'd3) begin
        case (mode)
          2'd1: word = delta_word(address, offset, 1'b0);
          2'd2: word = delta_word(address, offset, 1'b1);
          2'd3: word = raw_word32(address, offset);
          default: word = 32'h0;
        endcase
        case (d.format)
          2'd0: begin
            if (mode == 2'd0 && flag) begin
              word = {d.stencil_clear, d.depth_clear[23:0]};
            end else if (mode == 2'd0) begin
              stored = raw_word32(address, offset);
              word = {stored[31:24], d.depth_clear[23:0]};
            end else if (flag) begin
              word[31:24] = d.stencil_clear;
            end
          end
          2'd1: begin
            if (mode == 2'd0) word = {8'h00, d.depth_clear[23:0]};
          end
          default: begin
            if (mode == 2'd0) word = d.depth_clear;
          end
        endcase
        if (d.plane) return {24'd0, word[31:24]};
        if (d.format == 2'd2) return word;
        return d24_to_float(word[23:0]);
      end
      if (mode == 2'd3 || !flag) begin
        pair = raw_word64(address, offset);
        depth = pair[31:0];
        stencil = pair[39:32];
        if (mode == 2'd0) depth = d.depth_clear;
        if (mode == 2'd3 && flag) stencil = d.stencil_clear;
      end else begin
        depth = (mode == 2'd0) ? d.depth_clear : delta_word(address, offset, mode == 2'd2);
        stencil = d.stencil_clear;
      end
      return d.plane ? {24'd0, stencil} : depth;
    endfunction

    static function bit [127:0] quad_value(descriptor_t d, bit [23:0] tile, bit [3:0][5:0] offset, bit [3:0] mask);
      bit [127:0] value;
      value = '0;
      for (int i = 0; i < 4; i++) begin
        if (mask[i]) value[32*i +: 32] = texel_value(d, tile, offset[i]);
      end
      return value;
    endfunction

    // read cycles of one quad in stage 3
    static function int read_count(descriptor_t d, bit [3:0][5:0] offset, bit [3:0] mask);
      int reads;
      int rows;
      bit [7:0] seen;
      reads = 1;
      if (d.format == 2'd3 && d.plane) begin
        seen = '0;
        for (int i = 0; i < 4; i++) begin
          if (mask[i]) seen[texel_block(offset[i])] = 1'b1;
        end
        rows = $countones(seen);
        if (rows > reads) reads = rows;
        return reads;
      end
      for (int k = 0; k < 4; k++) begin
        seen = '0;
        for (int i = 0; i < 4; i++) begin
          if (mask[i] && int'({offset[i][3], offset[i][0]}) == k) seen[texel_block(offset[i])] = 1'b1;
        end
        rows = $countones(seen);
        if (rows > reads) reads = rows;
      end
      return reads;
    endfunction

    static function bit [127:0] request_word(bit [9:0] tag, bit [2:0] view, bit [23:0] tile, bit [3:0][5:0] offset, bit [3:0] mask);
      bit [127:0] word;
      word = '0;
      word[9:0] = tag;
      word[12:10] = view;
      word[39:16] = tile;
      word[63:40] = offset;
      word[67:64] = mask;
      return word;
    endfunction

    // deterministic generator, independent of $urandom
    static bit [63:0] random_state;

    static function void seed_random(bit [31:0] seed);
      random_state = {mix(seed ^ 32'h5bd1e995), mix(seed + 32'h1b873593)} | 64'h1;
    endfunction

    static function bit [31:0] random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[63:32] ^ random_state[31:0];
    endfunction

    static function int random_range(int low, int high);
      if (high <= low) return low;
      return low + int'(random32() % 32'(high - low + 1));
    endfunction

    static function bit chance(int percent);
      return random_range(0, 99) < percent;
    endfunction

  endclass

endpackage
