// ----------------------------------------------------------------------
// sre_ref_pkg.sv    Reference model of stream reductions
// ----------------------------------------------------------------------

package sre_ref_pkg;

  // ----------------------------------------------------------------------
  // Types and encodings
  // ----------------------------------------------------------------------

  typedef bit [33:0]  line_t;
  typedef bit [39:0]  address_t;
  typedef bit [511:0] data_t;
  typedef bit [63:0]  value_t;

  localparam bit [1:0] OP_ADD   = 2'd0;
  localparam bit [1:0] OP_MAX   = 2'd1;
  localparam bit [1:0] OP_MIN   = 2'd2;
  localparam bit [1:0] OP_COUNT = 2'd3;

  localparam bit [3:0] SIGNED = 4'b1000;

  // Stream descriptor as software writes it
  typedef struct {
    address_t  base;
    bit [31:0] stride0;
    bit [31:0] stride1;
    bit [15:0] count0;
    bit [15:0] count1;
    bit [1:0]  op;
    bit [3:0]  format;
    bit [6:0]  bucket_base;
    address_t  result;
    bit [15:0] mask;
  } stream_t;

  // ----------------------------------------------------------------------
  // Random numbers
  // ----------------------------------------------------------------------

  // A generator of its own, so that a run repeats on any simulator and seed.
  bit [63:0] random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic bit [63:0] mix64(bit [63:0] x);
    bit [63:0] z;
    z = x + 64'h9e37_79b9_7f4a_7c15;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  function automatic void random_seed(bit [63:0] seed);
    random_state = mix64(seed) | 64'h1;
  endfunction

  function automatic bit [63:0] random64();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return random_state * 64'h2545_f491_4f6c_dd1d;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0)
      return 0;
    return int'(random64() % 64'(limit));
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit random_percent(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  // ----------------------------------------------------------------------
  // Memory of the slice
  // ----------------------------------------------------------------------

  // A line holds a hash of its address and version unless a test wrote it.
  // A write by another agent, which a snoop announces, raises the version.
  data_t       memory_written [line_t];
  int unsigned memory_version [line_t];
  bit [63:0]   memory_seed = 64'h5352_4501_0000_0001;

  function automatic data_t memory_line(line_t line);
    data_t       data;
    bit [63:0]   word;
    int unsigned version;
    if (memory_written.exists(line))
      return memory_written[line];
    version = memory_version.exists(line) ? memory_version[line] : 0;
    for (int w = 0; w < 8; w++) begin
      word = mix64(memory_seed ^ mix64({30'd0, line}) ^ (64'(version) << 40) ^ 64'(w));
      data[64*w +: 64] = word;
    end
    return data;
  endfunction

  function automatic void memory_write(line_t line, data_t data);
    memory_written[line] = data;
  endfunction

  function automatic void memory_touch(line_t line);
    if (memory_version.exists(line))
      memory_version[line] = memory_version[line] + 1;
    else
      memory_version[line] = 1;
  endfunction

  function automatic void memory_clear();
    memory_written.delete();
    memory_version.delete();
  endfunction

  // ----------------------------------------------------------------------
  // Lines of a stream
  // ----------------------------------------------------------------------

  function automatic int unsigned line_count(stream_t stream);
    return int'(stream.count0) * int'(stream.count1);
  endfunction

  // Base bits 5:0 are not used, and every computed address drops its own.
  function automatic line_t line_of(stream_t stream, int unsigned index);
    address_t inner;
    address_t outer;
    address_t address;
    inner   = {{8{stream.stride0[31]}}, stream.stride0};
    outer   = {{8{stream.stride1[31]}}, stream.stride1};
    address = {stream.base[39:6], 6'd0}
            + 40'(index % stream.count0) * inner
            + 40'(index / stream.count0) * outer;
    return address[39:6];
  endfunction

  function automatic void stream_lines(stream_t stream, ref line_t lines[$]);
    lines.delete();
    for (int unsigned n = 0; n < line_count(stream); n++)
      lines.push_back(line_of(stream, n));
  endfunction

  // ----------------------------------------------------------------------
  // Operations
  // ----------------------------------------------------------------------

  function automatic int unsigned key_width(stream_t stream);
    return int'(stream.format[2:0]);
  endfunction

  function automatic int unsigned bucket_count(stream_t stream);
    return 1 << key_width(stream);
  endfunction

  function automatic value_t identity(bit [1:0] op, bit [3:0] format);
    case (op)
      OP_MAX:     return format[3] ? 64'h8000_0000_0000_0000 : 64'h0;
      OP_MIN:     return format[3] ? 64'h7fff_ffff_ffff_ffff : 64'hffff_ffff_ffff_ffff;
      default: return 64'h0;
    endcase
  endfunction

  function automatic bit less(value_t a, value_t b, bit is_signed);
    if (is_signed)
      return $signed(a) < $signed(b);
    return a < b;
  endfunction

  function automatic value_t apply(bit [1:0] op, bit [3:0] format, value_t accumulator, value_t value);
    case (op)
      OP_ADD:     return accumulator + value;
      OP_MAX:     return less(accumulator, value, format[3]) ? value : accumulator;
      OP_MIN:     return less(value, accumulator, format[3]) ? value : accumulator;
      default: return accumulator + 64'd1;
    endcase
  endfunction

  function automatic int unsigned bucket_of(stream_t stream, bit [31:0] element);
    int unsigned k;
    k = key_width(stream);
    if (k == 0)
      return int'(stream.bucket_base);
    return (int'(stream.bucket_base) + int'(element[16 +: 16] & 16'((1 << k) - 1))) % 128;
  endfunction

  function automatic value_t value_of(stream_t stream, bit [31:0] element);
    if (key_width(stream) == 0)
      return stream.format[3] ? {{32{element[31]}}, element} : {32'd0, element};
    return stream.format[3] ? {{48{element[15]}}, element[15:0]} : {48'd0, element[15:0]};
  endfunction

  // ----------------------------------------------------------------------
  // Buckets and result lines
  // ----------------------------------------------------------------------

  function automatic void reduce_line(stream_t stream, data_t data, ref value_t buckets[128]);
    bit [31:0]   element;
    int unsigned bucket;
    for (int e = 0; e < 16; e++) begin
      if (stream.mask[e]) begin
        element         = data[32*e +: 32];
        bucket          = bucket_of(stream, element);
        buckets[bucket] = apply(stream.op, stream.format, buckets[bucket], value_of(stream, element));
      end
    end
  endfunction

  function automatic void stream_buckets(stream_t stream, ref value_t buckets[128]);
    line_t lines[$];
    for (int b = 0; b < 128; b++)
      buckets[b] = 64'h0;
    for (int unsigned n = 0; n < bucket_count(stream); n++)
      buckets[(int'(stream.bucket_base) + n) % 128] = identity(stream.op, stream.format);
    stream_lines(stream, lines);
    foreach (lines[i])
      reduce_line(stream, memory_line(lines[i]), buckets);
  endfunction

  function automatic int unsigned result_count(stream_t stream);
    return bucket_count(stream) < 8 ? 1 : bucket_count(stream) / 8;
  endfunction

  function automatic address_t result_address(stream_t stream, int unsigned n);
    return {stream.result[39:6], 6'd0} + 40'(64 * n);
  endfunction

  function automatic void stream_results(stream_t stream, ref data_t lines[$]);
    value_t      buckets [128];
    data_t       line;
    int unsigned index;
    stream_buckets(stream, buckets);
    lines.delete();
    for (int unsigned n = 0; n < result_count(stream); n++) begin
      line = '0;
      for (int unsigned s = 0; s < 8; s++) begin
        index = 8 * n + s;
        if (index < bucket_count(stream))
          line[64*s +: 64] = buckets[(int'(stream.bucket_base) + index) % 128];
      end
      lines.push_back(line);
    end
  endfunction

  // Circular bucket ranges of two streams share a bucket
  function automatic bit ranges_overlap(stream_t a, stream_t b);
    for (int unsigned n = 0; n < bucket_count(a); n++)
      for (int unsigned m = 0; m < bucket_count(b); m++)
        if ((int'(a.bucket_base) + n) % 128 == (int'(b.bucket_base) + m) % 128)
          return 1'b1;
    return 1'b0;
  endfunction

endpackage
