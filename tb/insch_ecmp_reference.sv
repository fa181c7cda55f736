package insch_ecmp_reference;

  localparam int LABEL_DEPTH = 16;
  localparam logic [31:0] POLY_A = 32'h04C11DB7;
  localparam logic [31:0] POLY_B = 32'h1EDC6F41;

  // the functions live in a class, so that a simulator calls them rather than expanding them at every use
  class reference;

    static function logic [7:0] header_byte(input logic [1023:0] header, input int index);
      return header[8*index +: 8];
    endfunction

    static function logic [31:0] header_word(input logic [1023:0] header, input int index);
      return {header_byte(header, 4*index), header_byte(header, 4*index+1),
              header_byte(header, 4*index+2), header_byte(header, 4*index+3)};
    endfunction

    static function logic [19:0] stack_label(input logic [1023:0] header, input int index);
      logic [31:0] word;
      word = header_word(header, index);
      return word[31:12];
    endfunction

    static function logic stack_bottom(input logic [1023:0] header, input int index);
      logic [31:0] word;
      word = header_word(header, index);
      return word[8];
    endfunction

    static function logic [31:0] crc32(input logic [319:0] key, input logic [31:0] poly);
      logic [31:0] crc;
      logic feedback;
      crc = 32'hFFFFFFFF;
      for (int i = 319; i >= 0; i--) begin
        feedback = crc[31] ^ key[i];
        crc = {crc[30:0], 1'b0};
        if (feedback)
          crc = crc ^ poly;
      end
      return crc;
    endfunction

    static function logic [7:0] inner_byte(input logic [1023:0] header, input int start, input int offset);
      return header_byte(header, start + offset);
    endfunction

    static function logic [127:0] inner_bytes16(input logic [1023:0] header, input int start, input int offset);
      logic [127:0] value;
      value = '0;
      for (int i = 0; i < 16; i++)
        value = {value[119:0], inner_byte(header, start, offset + i)};
      return value;
    endfunction

    static function logic [31:0] inner_bytes4(input logic [1023:0] header, input int start, input int offset);
      return {inner_byte(header, start, offset), inner_byte(header, start, offset+1),
              inner_byte(header, start, offset+2), inner_byte(header, start, offset+3)};
    endfunction

    static function logic [15:0] inner_bytes2(input logic [1023:0] header, input int start, input int offset);
      return {inner_byte(header, start, offset), inner_byte(header, start, offset+1)};
    endfunction

    // key of section "Lookup function": type in [319:316], fields right-aligned
    // Every field is computed on every call and the choice is made by selection. Verilator 5.046
    // otherwise folds a variable to the constant assigned before an if whose branch calls a function.
    static function logic [319:0] lookup_key(input logic [1023:0] header);
      int bottom;
      int indicator;
      int start;
      logic [3:0] key_type;
      logic [3:0] version;
      logic [7:0] protocol;
      logic [19:0] flow_label;
      logic fragment;
      logic [315:0] entropy_fields;
      logic [315:0] flow_fields;
      logic [315:0] ipv4_ports;
      logic [315:0] ipv4_plain;
      logic [315:0] ipv6_ports;
      logic [315:0] ipv6_plain;
      logic [315:0] stack_fields;

      // search from the deepest position up, so that the first match is written last
      bottom = -1;
      for (int i = LABEL_DEPTH - 1; i >= 0; i--)
        bottom = stack_bottom(header, i) ? i : bottom;
      indicator = -1;
      for (int i = LABEL_DEPTH - 2; i >= 0; i--)
        indicator = stack_label(header, i) == 20'd7 && (bottom < 0 || bottom > i) ? i : indicator;

      start = 4 * (bottom + 1);
      version = inner_byte(header, start, 0) >> 4;
      flow_label = {inner_byte(header, start, 1) & 8'h0F, inner_byte(header, start, 2), inner_byte(header, start, 3)};
      protocol = version == 4'd6 ? inner_byte(header, start, 6) : inner_byte(header, start, 9);
      fragment = (inner_byte(header, start, 6) & 8'h3F) != 0 || inner_byte(header, start, 7) != 0 ||
                 (inner_byte(header, start, 0) & 8'h0F) != 8'd5;

      key_type = indicator >= 0 ? 4'd1 :
                 bottom < 0 ? 4'd7 :
                 version == 4'd6 && flow_label != 20'd0 ? 4'd2 :
                 version == 4'd4 && !fragment && (protocol == 8'd6 || protocol == 8'd17) ? 4'd3 :
                 version == 4'd4 ? 4'd4 :
                 version == 4'd6 && (protocol == 8'd6 || protocol == 8'd17) ? 4'd5 :
                 version == 4'd6 ? 4'd6 : 4'd7;

      entropy_fields = {296'd0, stack_label(header, indicator + 1)};
      flow_fields = {40'd0, flow_label, inner_bytes16(header, start, 8), inner_bytes16(header, start, 24)};
      ipv4_ports = {212'd0, inner_bytes4(header, start, 12), inner_bytes4(header, start, 16), protocol,
                    inner_bytes2(header, start, 20), inner_bytes2(header, start, 22)};
      ipv4_plain = {244'd0, inner_bytes4(header, start, 12), inner_bytes4(header, start, 16), protocol};
      ipv6_ports = {20'd0, inner_bytes16(header, start, 8), inner_bytes16(header, start, 24), protocol,
                    inner_bytes2(header, start, 40), inner_bytes2(header, start, 42)};
      ipv6_plain = {52'd0, inner_bytes16(header, start, 8), inner_bytes16(header, start, 24), protocol};
      stack_fields[315:300] = 16'd0;
      for (int i = 1; i <= 15; i++)
        stack_fields[20*(15-i) +: 20] = i < LABEL_DEPTH && (bottom < 0 || i <= bottom) ? stack_label(header, i) : 20'd0;

      return {key_type, key_type == 4'd1 ? entropy_fields :
                        key_type == 4'd2 ? flow_fields :
                        key_type == 4'd3 ? ipv4_ports :
                        key_type == 4'd4 ? ipv4_plain :
                        key_type == 4'd5 ? ipv6_ports :
                        key_type == 4'd6 ? ipv6_plain : stack_fields};
    endfunction

    static function logic [31:0] header_hashes(input logic [1023:0] header);
      logic [319:0] key;
      logic [31:0] crc_a;
      logic [31:0] crc_b;
      key = lookup_key(header);
      crc_a = crc32(key, POLY_A);
      crc_b = crc32(key, POLY_B);
      return {crc_b[31:16], crc_a[31:16]};
    endfunction

    static function logic [3:0] header_key_type(input logic [1023:0] header);
      logic [319:0] key;
      key = lookup_key(header);
      return key[319:316];
    endfunction

    // header builders
    static function logic [1023:0] put_byte(input logic [1023:0] header, input int index, input logic [7:0] value);
      logic [1023:0] result;
      result = header;
      result[8*index +: 8] = value;
      return result;
    endfunction

    static function logic [1023:0] put_word(input logic [1023:0] header, input int index, input logic [31:0] value);
      logic [1023:0] result;
      result = header;
      for (int i = 0; i < 4; i++)
        result = put_byte(result, 4*index + i, value[31-8*i -: 8]);
      return result;
    endfunction

    static function logic [31:0] stack_entry(input logic [19:0] label, input logic bottom, input logic [7:0] ttl);
      return {label, 3'd0, bottom, ttl};
    endfunction

    static function logic [1023:0] put_bytes(input logic [1023:0] header, input int index,
                                                input logic [127:0] value, input int count);
      logic [1023:0] result;
      result = header;
      for (int i = 0; i < count; i++)
        result = put_byte(result, index + i, value[8*(count-1-i) +: 8]);
      return result;
    endfunction

    static function logic [1023:0] put_ipv4(input logic [1023:0] header, input int start,
                                               input logic [3:0] ihl, input logic [15:0] fragment,
                                               input logic [7:0] protocol, input logic [31:0] source,
                                               input logic [31:0] destination, input logic [15:0] source_port,
                                               input logic [15:0] destination_port);
      logic [1023:0] result;
      result = put_byte(header, start, {4'd4, ihl});
      result = put_bytes(result, start + 6, {112'd0, fragment}, 2);
      result = put_byte(result, start + 9, protocol);
      result = put_bytes(result, start + 12, {96'd0, source}, 4);
      result = put_bytes(result, start + 16, {96'd0, destination}, 4);
      result = put_bytes(result, start + 20, {112'd0, source_port}, 2);
      result = put_bytes(result, start + 22, {112'd0, destination_port}, 2);
      return result;
    endfunction

    static function logic [1023:0] put_ipv6(input logic [1023:0] header, input int start,
                                               input logic [19:0] flow_label, input logic [7:0] next_header,
                                               input logic [127:0] source, input logic [127:0] destination,
                                               input logic [15:0] source_port, input logic [15:0] destination_port);
      logic [1023:0] result;
      result = put_byte(header, start, 8'h60 | (header_byte(header, start) & 8'h0F));
      result = put_byte(result, start + 1, (header_byte(result, start + 1) & 8'hF0) | {4'd0, flow_label[19:16]});
      result = put_bytes(result, start + 2, {112'd0, flow_label[15:0]}, 2);
      result = put_byte(result, start + 6, next_header);
      result = put_bytes(result, start + 8, source, 16);
      result = put_bytes(result, start + 24, destination, 16);
      result = put_bytes(result, start + 40, {112'd0, source_port}, 2);
      result = put_bytes(result, start + 42, {112'd0, destination_port}, 2);
      return result;
    endfunction

    static function logic [1023:0] random_window();
      logic [1023:0] value;
      for (int i = 0; i < 32; i++)
        value[32*i +: 32] = $urandom;
      return value;
    endfunction

    static function logic [1023:0] ipv4_flow(input logic [19:0] top_label, input int depth, input int eli_position,
                                                input logic [7:0] protocol);
      logic [1023:0] h;
      int labels;
      h = random_window();
      labels = depth;
      for (int i = 0; i < depth; i++)
        h = put_word(h, i, stack_entry(i == 0 ? top_label : 20'h100 + ($urandom % 20'hFF000), i == depth - 1, $urandom));
      if (eli_position >= 1 && eli_position < depth - 1) begin
        h = put_word(h, eli_position, stack_entry(20'd7, 0, $urandom));
        h = put_word(h, eli_position + 1, stack_entry($urandom, eli_position + 1 == depth - 1, $urandom));
      end
      h = put_ipv4(h, 4 * depth, 4'd5, 16'h4000, protocol, $urandom, $urandom, $urandom, $urandom);
      return h;
    endfunction

    static function logic [1023:0] ipv6_flow(input logic [19:0] top_label, input int depth, input logic [19:0] flow_label,
                                                input logic [7:0] next_header);
      logic [1023:0] h;
      h = random_window();
      for (int i = 0; i < depth; i++)
        h = put_word(h, i, stack_entry(i == 0 ? top_label : 20'h100 + ($urandom % 20'hFF000), i == depth - 1, $urandom));
      h = put_ipv6(h, 4 * depth, flow_label, next_header, {$urandom, $urandom, $urandom, $urandom},
                   {$urandom, $urandom, $urandom, $urandom}, $urandom, $urandom);
      return h;
    endfunction

    static function logic [1023:0] random_flow(input logic [19:0] top_label);
      int kind;
      kind = $urandom % 6;
      case (kind)
        0: return ipv4_flow(top_label, 1 + $urandom % 3, 0, ($urandom % 2) ? 8'd6 : 8'd17);
        1: return ipv4_flow(top_label, 3 + $urandom % 3, 1 + $urandom % 2, 8'd6);
        2: return ipv6_flow(top_label, 1 + $urandom % 3, 0, 8'd17);
        3: return ipv6_flow(top_label, 1 + $urandom % 3, $urandom % 20'hFFFFF + 1, 8'd6);
        4: return ipv4_flow(top_label, 2, 0, 8'd1);
        default: return ipv6_flow(top_label, 2, 0, 8'd58);
      endcase
    endfunction

  endclass

  function automatic logic [7:0] header_byte(input logic [1023:0] header, input int index);
    return reference::header_byte(header, index);
  endfunction

  function automatic logic [31:0] header_word(input logic [1023:0] header, input int index);
    return reference::header_word(header, index);
  endfunction

  function automatic logic [19:0] stack_label(input logic [1023:0] header, input int index);
    return reference::stack_label(header, index);
  endfunction

  function automatic logic stack_bottom(input logic [1023:0] header, input int index);
    return reference::stack_bottom(header, index);
  endfunction

  function automatic logic [31:0] crc32(input logic [319:0] key, input logic [31:0] poly);
    return reference::crc32(key, poly);
  endfunction

  function automatic logic [7:0] inner_byte(input logic [1023:0] header, input int start, input int offset);
    return reference::inner_byte(header, start, offset);
  endfunction

  function automatic logic [127:0] inner_bytes16(input logic [1023:0] header, input int start, input int offset);
    return reference::inner_bytes16(header, start, offset);
  endfunction

  function automatic logic [31:0] inner_bytes4(input logic [1023:0] header, input int start, input int offset);
    return reference::inner_bytes4(header, start, offset);
  endfunction

  function automatic logic [15:0] inner_bytes2(input logic [1023:0] header, input int start, input int offset);
    return reference::inner_bytes2(header, start, offset);
  endfunction

  function automatic logic [319:0] lookup_key(input logic [1023:0] header);
    return reference::lookup_key(header);
  endfunction

  function automatic logic [31:0] header_hashes(input logic [1023:0] header);
    return reference::header_hashes(header);
  endfunction

  function automatic logic [3:0] header_key_type(input logic [1023:0] header);
    return reference::header_key_type(header);
  endfunction

  function automatic logic [1023:0] put_byte(input logic [1023:0] header, input int index, input logic [7:0] value);
    return reference::put_byte(header, index, value);
  endfunction

  function automatic logic [1023:0] put_word(input logic [1023:0] header, input int index, input logic [31:0] value);
    return reference::put_word(header, index, value);
  endfunction

  function automatic logic [31:0] stack_entry(input logic [19:0] label, input logic bottom, input logic [7:0] ttl);
    return reference::stack_entry(label, bottom, ttl);
  endfunction

  function automatic logic [1023:0] put_bytes(input logic [1023:0] header, input int index, input logic [127:0] value, input int count);
    return reference::put_bytes(header, index, value, count);
  endfunction

  function automatic logic [1023:0] put_ipv4(input logic [1023:0] header, input int start, input logic [3:0] ihl, input logic [15:0] fragment, input logic [7:0] protocol, input logic [31:0] source, input logic [31:0] destination, input logic [15:0] source_port, input logic [15:0] destination_port);
    return reference::put_ipv4(header, start, ihl, fragment, protocol, source, destination, source_port, destination_port);
  endfunction

  function automatic logic [1023:0] put_ipv6(input logic [1023:0] header, input int start, input logic [19:0] flow_label, input logic [7:0] next_header, input logic [127:0] source, input logic [127:0] destination, input logic [15:0] source_port, input logic [15:0] destination_port);
    return reference::put_ipv6(header, start, flow_label, next_header, source, destination, source_port, destination_port);
  endfunction

  function automatic logic [1023:0] random_window();
    return reference::random_window();
  endfunction

  function automatic logic [1023:0] ipv4_flow(input logic [19:0] top_label, input int depth, input int eli_position, input logic [7:0] protocol);
    return reference::ipv4_flow(top_label, depth, eli_position, protocol);
  endfunction

  function automatic logic [1023:0] ipv6_flow(input logic [19:0] top_label, input int depth, input logic [19:0] flow_label, input logic [7:0] next_header);
    return reference::ipv6_flow(top_label, depth, flow_label, next_header);
  endfunction

  function automatic logic [1023:0] random_flow(input logic [19:0] top_label);
    return reference::random_flow(top_label);
  endfunction

endpackage
