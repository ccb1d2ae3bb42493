// Testbench formats and register map

package rsd_tb_pkg;

  // Register offsets
  localparam logic [11:0] REG_CTRL            = 12'h000;
  localparam logic [11:0] REG_TABLE_BASE      = 12'h004;
  localparam logic [11:0] REG_AGE_LIMIT       = 12'h008;
  localparam logic [11:0] REG_WATERMARK       = 12'h00C;
  localparam logic [11:0] REG_STATUS          = 12'h010;
  localparam logic [11:0] REG_CNT_HITS        = 12'h020;
  localparam logic [11:0] REG_CNT_RAYS        = 12'h024;
  localparam logic [11:0] REG_CNT_WAVES       = 12'h028;
  localparam logic [11:0] REG_CNT_WAVES_FULL  = 12'h02C;
  localparam logic [11:0] REG_CNT_WAVES_AGED  = 12'h030;
  localparam logic [11:0] REG_CNT_WAVES_EVICT = 12'h034;
  localparam logic [11:0] REG_CNT_WAVES_MISS  = 12'h038;
  localparam logic [11:0] REG_CNT_RANGE       = 12'h03C;
  localparam logic [11:0] REG_CNT_FILLS       = 12'h040;
  localparam logic [11:0] REG_CNT_CONFLICTS   = 12'h044;
  localparam logic [11:0] REG_CNT_CHUNK_WAIT  = 12'h048;

  // Counter numbers, in address order from CNT_HITS
  localparam int COUNTERS         = 11;
  localparam int CNT_HITS         = 0;
  localparam int CNT_RAYS         = 1;
  localparam int CNT_WAVES        = 2;
  localparam int CNT_WAVES_FULL   = 3;
  localparam int CNT_WAVES_AGED   = 4;
  localparam int CNT_WAVES_EVICT  = 5;
  localparam int CNT_WAVES_MISS   = 6;
  localparam int CNT_RANGE        = 7;
  localparam int CNT_FILLS        = 8;
  localparam int CNT_CONFLICTS    = 9;
  localparam int CNT_CHUNK_WAIT   = 10;

  // Wave reasons
  localparam logic [1:0] REASON_FULL  = 2'd0;
  localparam logic [1:0] REASON_AGED  = 2'd1;
  localparam logic [1:0] REASON_EVICT = 2'd2;
  localparam logic [1:0] REASON_MISS  = 2'd3;

  localparam int TABLE_RECORDS = 1024;

  // AHB-Lite encodings
  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;
  localparam logic [2:0] HSIZE_WORD    = 3'b010;

  // Fold a program index to its sort bank
  function automatic logic [1:0] program_bank(input logic [15:0] program_index);
    logic [1:0] bank;
    bank = 2'b00;
    for (int k = 0; k < 8; k++) begin
      bank = bank ^ program_index[2*k +: 2];
    end
    return bank;
  endfunction

  // Make a program index of a given bank from any number
  function automatic logic [15:0] program_of_bank(input logic [1:0] bank, input int number);
    logic [15:0] program_index;
    program_index = 16'(number << 2);
    program_index[1:0] = program_bank(program_index) ^ bank;
    return program_index;
  endfunction

  // Hit record fields
  function automatic logic [31:0] hit_ray_id(input logic [159:0] hit);
    return hit[31:0];
  endfunction

  function automatic logic [63:0] hit_full_index(input logic [159:0] hit, input logic [31:0] base);
    logic [63:0] product;
    product = 64'(hit[119:88]) * 64'(hit[151:144]);
    return 64'(base) + 64'(hit[143:120]) + 64'(hit[159:152]) + product;
  endfunction

  function automatic logic [159:0] hit_record(input logic [31:0] ray_id, input logic [31:0] hit_t,
                                              input logic [23:0] prim_id, input logic [31:0] geom_index,
                                              input logic [23:0] inst_off, input logic [7:0] geom_mult,
                                              input logic [7:0] ray_contr);
    return {ray_contr, geom_mult, inst_off, geom_index, prim_id, hit_t, ray_id};
  endfunction

  // Shader record fields
  function automatic logic [15:0] record_program(input logic [63:0] record);
    return record[15:0];
  endfunction

  // Build the ray entry of a hit and its shader record
  function automatic logic [127:0] ray_entry(input logic [159:0] hit, input logic [63:0] record);
    return {record[63:24], hit[87:0]};
  endfunction

  // Wave header fields
  function automatic logic [15:0] header_program(input logic [63:0] header);
    return header[15:0];
  endfunction

  function automatic int header_ray_count(input logic [63:0] header);
    return int'(header[21:16]);
  endfunction

  function automatic logic [1:0] header_reason(input logic [63:0] header);
    return header[23:22];
  endfunction

  function automatic logic [1:0] header_bank(input logic [63:0] header);
    return header[25:24];
  endfunction

  function automatic int header_wave_number(input logic [63:0] header);
    return int'(header[41:26]);
  endfunction

  function automatic int header_beat(input logic [63:0] header);
    return int'(header[44:42]);
  endfunction

  function automatic logic [3:0] header_entry_mask(input logic [63:0] header);
    return header[48:45];
  endfunction

  function automatic int header_age(input logic [63:0] header);
    return int'(header[63:49]);
  endfunction

  // Fields of a header that repeat on every beat of a wave
  function automatic logic [63:0] header_wave_fields(input logic [63:0] header);
    logic [63:0] fields;
    fields = header;
    fields[48:42] = '0;
    return fields;
  endfunction

  function automatic logic [3:0] beat_mask(input int ray_count, input int beat);
    int left;
    left = ray_count - 4 * beat;
    if (left >= 4) begin
      return 4'b1111;
    end
    if (left <= 0) begin
      return 4'b0000;
    end
    return 4'((1 << left) - 1);
  endfunction

  // Register map
  function automatic bit register_mapped(input logic [11:0] address);
    if (address[1:0] != 2'b00) begin
      return 1'b0;
    end
    if (address <= REG_STATUS) begin
      return 1'b1;
    end
    return address >= REG_CNT_HITS && address <= REG_CNT_CHUNK_WAIT;
  endfunction

  function automatic bit access_legal(input logic [11:0] address, input logic [2:0] size);
    return size == HSIZE_WORD && register_mapped(address);
  endfunction

  function automatic logic [31:0] register_mask(input logic [11:0] address);
    case (address)
      REG_CTRL:       return 32'h0000_0001;
      REG_TABLE_BASE: return 32'hFFFF_FFFF;
      REG_AGE_LIMIT:  return 32'h0000_7FFF;
      REG_WATERMARK:  return 32'h0000_007F;
      REG_STATUS:     return 32'h0000_0001;
      default:        return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] register_reset(input logic [11:0] address);
    case (address)
      REG_CTRL:      return 32'h0000_0001;
      REG_AGE_LIMIT: return 32'h0000_0400;
      REG_WATERMARK: return 32'h0000_0008;
      default:       return 32'h0000_0000;
    endcase
  endfunction

  function automatic bit is_counter(input logic [11:0] address);
    return address >= REG_CNT_HITS && address <= REG_CNT_CHUNK_WAIT && address[1:0] == 2'b00;
  endfunction

  function automatic int counter_number(input logic [11:0] address);
    return int'((address - REG_CNT_HITS) >> 2);
  endfunction

  function automatic int config_number(input logic [11:0] address);
    return int'(address >> 2);
  endfunction

  function automatic string register_name(input logic [11:0] address);
    case (address)
      REG_CTRL:            return "CTRL";
      REG_TABLE_BASE:      return "TABLE_BASE";
      REG_AGE_LIMIT:       return "AGE_LIMIT";
      REG_WATERMARK:       return "WATERMARK";
      REG_STATUS:          return "STATUS";
      REG_CNT_HITS:        return "CNT_HITS";
      REG_CNT_RAYS:        return "CNT_RAYS";
      REG_CNT_WAVES:       return "CNT_WAVES";
      REG_CNT_WAVES_FULL:  return "CNT_WAVES_FULL";
      REG_CNT_WAVES_AGED:  return "CNT_WAVES_AGED";
      REG_CNT_WAVES_EVICT: return "CNT_WAVES_EVICT";
      REG_CNT_WAVES_MISS:  return "CNT_WAVES_MISS";
      REG_CNT_RANGE:       return "CNT_RANGE";
      REG_CNT_FILLS:       return "CNT_FILLS";
      REG_CNT_CONFLICTS:   return "CNT_CONFLICTS";
      REG_CNT_CHUNK_WAIT:  return "CNT_CHUNK_WAIT";
      default:             return $sformatf("0x%03h", address);
    endcase
  endfunction

endpackage
