// Testbench packet helpers
package fre_packet;

  localparam int OUTCOME_ASSEMBLED = 0;
  localparam int OUTCOME_PIECE     = 1;
  localparam int OUTCOME_BYPASS    = 2;

  localparam int HEADER_BYTES  = 20;
  localparam int BEAT_BYTES    = 32;
  localparam int MAX_PAYLOAD   = 2048;

  // source, destination, identification, protocol, tunnel, most significant first
  typedef logic [103:0] key_t;

  // Sequence numbers are serial numbers modulo 2^16.
  function automatic bit serial_lt(logic [15:0] a, logic [15:0] b);
    logic [15:0] diff;
    diff = b - a;
    return (diff != 0) && (diff < 16'h8000);
  endfunction

  // CRC-16 over the key, polynomial 0x1021, initial value 0xFFFF
  function automatic logic [15:0] key_crc(key_t key);
    logic [15:0] crc;
    logic feedback;
    crc = 16'hFFFF;
    for (int i = 103; i >= 0; i--) begin
      feedback = crc[15] ^ key[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  // Bit 15 of the CRC is folded into bit 0 of the slice number.
  function automatic int slice_of(key_t key);
    logic [15:0] crc;
    logic [2:0] slice;
    crc = key_crc(key);
    slice = crc[2:0] ^ crc[5:3] ^ crc[8:6] ^ crc[11:9] ^ crc[14:12] ^ {2'b00, crc[15]};
    return int'(slice);
  endfunction

  // IPv4 header checksum over the first 20 bytes, checksum field skipped
  function automatic logic [15:0] header_checksum(const ref byte unsigned header[$]);
    int unsigned sum;
    sum = 0;
    for (int i = 0; i < HEADER_BYTES; i += 2)
      if (i != 10)
        sum += {header[i], header[i+1]};
    while (sum > 32'hFFFF)
      sum = (sum & 32'hFFFF) + (sum >> 16);
    return ~sum[15:0];
  endfunction

  function automatic logic [15:0] get16(const ref byte unsigned bytes[$], input int index);
    return {bytes[index], bytes[index+1]};
  endfunction

  function automatic logic [31:0] get32(const ref byte unsigned bytes[$], input int index);
    return {bytes[index], bytes[index+1], bytes[index+2], bytes[index+3]};
  endfunction

  // Key of a packet, read from the header lanes and the tunnel identifier
  function automatic key_t packet_key(const ref byte unsigned bytes[$], input logic [15:0] tunnel);
    return {get32(bytes, 12), get32(bytes, 16), get16(bytes, 4), bytes[9], tunnel};
  endfunction

  // xorshift64* generator, so that every run repeats from its seed
  class fre_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      repeat (4)
        void'(next());
    endfunction

    function logic [31:0] next();
      logic [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // A flow as the parser sees it: outer addresses, protocol, tunnel and hash
  class fre_flow;
    logic [31:0] source;
    logic [31:0] destination;
    logic [7:0]  protocol;
    logic [15:0] tunnel;
    logic [31:0] hash;
    logic [15:0] next_ident;

    function new(fre_random rng);
      source      = rng.next();
      destination = rng.next();
      protocol    = (rng.next() % 2 == 0) ? 8'd17 : 8'd6;
      tunnel      = rng.next();
      hash        = rng.next();
      next_ident  = rng.next();
    endfunction

    function key_t key(logic [15:0] ident);
      return {source, destination, ident, protocol, tunnel};
    endfunction
  endclass

  // One packet on frag_*, with what the driver and the model record about it
  class fre_fragment;
    byte unsigned bytes[$];
    logic [63:0]  tuser;
    logic [15:0]  seq;
    int           idle_before[$];
    longint       first_cycle;
    longint       last_cycle;
    bit           first_accepted;
    int           entry_id;
    string        label;
    int           opens_slice;
    bit           opens_entry;
    longint       not_before;

    // sent to meet its complete context before the context frees
    bit           ahead_of_free;

    // model decision at the first beat
    string        decision;
    int           stored_slice;

    function new();
      not_before     = 0;
      first_cycle    = -1;
      last_cycle     = -1;
      first_accepted = 0;
      entry_id       = -1;
      label          = "";
      opens_slice    = -1;
      opens_entry    = 0;
      ahead_of_free  = 0;
      decision       = "";
      stored_slice   = -1;
    endfunction

    // Same packet sent again, as a duplicate
    function fre_fragment duplicate();
      fre_fragment copy;
      copy = new();
      copy.bytes = bytes;
      copy.tuser = tuser;
      copy.label = {label, "'"};
      return copy;
    endfunction

    function int beats();
      return (bytes.size() + BEAT_BYTES - 1) / BEAT_BYTES;
    endfunction

    function logic [31:0] hash();
      return tuser[31:0];
    endfunction

    function logic [15:0] ident();
      return get16(bytes, 4);
    endfunction
  endclass

  // A datagram of one flow, cut into fragments on request
  class fre_datagram;
    fre_flow      flow;
    logic [15:0]  ident;
    int           length;
    byte unsigned payload[];
    int           slice;
    bit           dont_fragment;
    string        label;

    function new(fre_flow flow_in, int length_in, fre_random rng);
      flow   = flow_in;
      ident  = flow.next_ident;
      flow.next_ident = flow.next_ident + 1;
      length = length_in;
      payload = new[length];
      foreach (payload[i])
        payload[i] = rng.next();
      slice  = slice_of(flow.key(ident));
      dont_fragment = 0;
      label  = "";
    endfunction

    function key_t key();
      return flow.key(ident);
    endfunction

    // Build a fragment of payload bytes first to first+size-1.
    // The header fields that the block copies vary per fragment on purpose.
    function fre_fragment fragment(int first, int size, bit more, fre_random rng,
                                   int header_words = 5, int version = 4);
      fre_fragment frag;
      logic [15:0] total;
      logic [15:0] flags;
      logic [15:0] checksum;
      int header_bytes;
      frag = new();
      header_bytes = 4 * header_words;
      total = header_bytes + size;
      flags = {1'b0, (first == 0) ? dont_fragment : 1'b0, more, 13'(first / 8)};
      frag.bytes.push_back({4'(version), 4'(header_words)});
      frag.bytes.push_back(rng.next());
      frag.bytes.push_back(total[15:8]);
      frag.bytes.push_back(total[7:0]);
      frag.bytes.push_back(ident[15:8]);
      frag.bytes.push_back(ident[7:0]);
      frag.bytes.push_back(flags[15:8]);
      frag.bytes.push_back(flags[7:0]);
      frag.bytes.push_back(8'(rng.range(1, 255)));
      frag.bytes.push_back(flow.protocol);
      frag.bytes.push_back(8'h00);
      frag.bytes.push_back(8'h00);
      for (int i = 3; i >= 0; i--)
        frag.bytes.push_back(flow.source[8*i +: 8]);
      for (int i = 3; i >= 0; i--)
        frag.bytes.push_back(flow.destination[8*i +: 8]);
      for (int i = HEADER_BYTES; i < header_bytes; i++)
        frag.bytes.push_back(rng.next());
      checksum = header_checksum(frag.bytes);
      frag.bytes[10] = checksum[15:8];
      frag.bytes[11] = checksum[7:0];
      for (int i = 0; i < size; i++)
        frag.bytes.push_back((first + i < length) ? payload[first + i] : 8'(rng.next()));
      frag.tuser = {flow.tunnel, 16'h0000, flow.hash};
      frag.label = label;
      return frag;
    endfunction
  endclass

endpackage
