package ctu_reference;

  typedef logic [143:0] header_t;

  localparam int KIND_POSTED = 0;
  localparam int KIND_ORDERED = 1;
  localparam int KIND_UIO_READ = 2;
  localparam int KIND_UIO_WRITE = 3;

  typedef enum int {
    REQUEST_NEW,
    REQUEST_PENDING,
    REQUEST_ISSUED,
    REQUEST_ENDED
  } request_state_t;

  typedef enum int {
    END_NONE,
    END_LEFT,
    END_DROPPED,
    END_COMPLETION,
    END_ERROR,
    END_LOST,
    END_VOID
  } end_kind_t;

  typedef enum int {
    PORT_OPEN,
    PORT_UNSURE,
    PORT_FENCED
  } fence_t;

  typedef enum int {
    ANSWER_NORMAL,
    ANSWER_HOLD,
    ANSWER_NEVER
  } answer_t;

  // slack between allocation and the cycle a header is first valid on egress
  localparam int TIMEOUT_SLACK = 8;

  function automatic string kind_name(int kind);
    case (kind)
      KIND_POSTED: return "posted write";
      KIND_ORDERED: return "ordered request";
      KIND_UIO_READ: return "UIO read";
      default: return "UIO write";
    endcase
  endfunction

  function automatic int request_key(header_t header);
    return int'({header[95:80], header[77:64]});
  endfunction

  function automatic int generated_key(header_t header);
    return int'({header[63:48], header[45:32]});
  endfunction

  function automatic bit completion_is_last(header_t header);
    int byte_count;
    int length;
    if (header[79:77] != 3'd0)
      return 1;
    byte_count = (header[75:64] == 12'd0) ? 4096 : int'(header[75:64]);
    length = (header[105:96] == 10'd0) ? 1024 : int'(header[105:96]);
    return byte_count <= 4 * length;
  endfunction

  function automatic header_t generated_completion(header_t request);
    header_t header = '0;
    header[130:128] = 3'd4;
    header[124:120] = 5'b01010;
    header[118:116] = request[118:116];
    header[110:108] = request[110:108];
    header[79:77] = 3'b100;
    header[75:64] = {request[105:96], 2'b00};
    header[63:48] = request[95:80];
    header[45:32] = request[77:64];
    return header;
  endfunction

  // tag without its epoch and generation, which names the state in its bank
  function automatic int tag_base(logic [13:0] tag);
    return int'(tag[10:0]);
  endfunction

  function automatic logic [13:0] ordered_tag(int port, int ring);
    logic [7:0] value = ring[7:0];
    logic [1:0] owner = port[1:0];
    return {3'b000, 1'b0, value[1:0], owner, value[7:2]};
  endfunction

  class ctu_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function header_t bits();
      header_t value;
      for (int i = 0; i < 5; i++)
        value = {value[111:0], next()};
      return value;
    endfunction
  endclass

  class ctu_request;
    int serial;
    int port;
    int kind;
    header_t header;
    int key;
    int epoch;
    int accept_cycle;
    int accept_order;
    request_state_t state;
    end_kind_t end_kind;
    int end_cycle;
    logic [13:0] tag;
    int issue_cycle;
    int issue_order;
    bit may_fence;
    bit must_fence;
    bit must_drop;
    bit displaced;
    bit lost_target;
    bit expect_lowest;
    bit answered;
    int last_accepted_cycle;
    answer_t answer;
    bit carries_data;
    int received;
    bit lost_early;
    bit lost_pair;
    ctu_request successor;

    function new();
      state = REQUEST_NEW;
      end_kind = END_NONE;
      tag = '0;
      issue_order = 0;
      may_fence = 0;
      must_fence = 0;
      must_drop = 0;
      displaced = 0;
      lost_target = 0;
      expect_lowest = 0;
      answered = 0;
      carries_data = 0;
      received = 0;
      lost_early = 0;
      lost_pair = 0;
      successor = null;
      last_accepted_cycle = -1;
      issue_cycle = -1;
      end_cycle = -1;
      answer = ANSWER_NORMAL;
    endfunction

    function string describe();
      return $sformatf("%s %0d (port %0d, key %08h)", kind_name(kind), serial, port, key);
    endfunction
  endclass

  class ctu_completion;
    int serial;
    int port;
    header_t header;
    ctu_request intended;
    ctu_request owner;
    int epoch;
    bit last;
    bit expect_drop;
    string reason;
    bit lost;
    bit fence_drop;
    bit accepted;
    bit restored;
    bit dropped;
    int accept_cycle;
    int order;
    int latency;

    function new();
      latency = -1;
      owner = null;
      intended = null;
      last = 0;
      expect_drop = 0;
      reason = "";
      lost = 0;
      fence_drop = 0;
      accepted = 0;
      restored = 0;
      dropped = 0;
    endfunction
  endclass

  class ctu_reference_model;
    int cycle;
    int errors;
    int epoch;
    bit tag_epoch;
    ctu_random random;
    int request_serial;
    int completion_serial;
    int key_salt;

    ctu_request request_by_serial[int];
    ctu_request request_by_key[int];
    ctu_completion completion_by_serial[int];
    ctu_request tag_owner[int];
    ctu_request live[int];

    // generation of each tag once its last holder has ended, and that holder
    int generation[int];
    ctu_request last_holder[int];
    // after a core reset alone the first allocation of each tag gives its generation, kept or advanced by the reset
    bit generation_open;
    bit generation_seen[int];

    ctu_request posted_queue[4][$];
    ctu_request ordered_queue[4][$];
    ctu_request uio_write_queue[4][$];
    ctu_completion completion_queue[4][$];
    int uio_write_accepts[4][$];
    int accept_count[4];
    int completion_count[4];
    int ring[4];
    int issue_count[4];
    fence_t fence[4];
    int fence_floor[4];
    bit link_wait[4];

    // timeout period in force, or the smallest that may be
    int timeout_period;
    bit window_check;
    bit window_failed[4];

    int count_accepted[5];
    int count_left[4];
    int count_restored;
    int count_generated;
    int count_generated_timeout;
    int count_dropped_posted;
    int count_dropped_completions;
    int count_lost;
    int egress_count[4];
    ctu_completion last_restored;

    function new(longint unsigned seed);
      random = new(seed);
      key_salt = int'(random.next());
      cycle = 0;
      errors = 0;
      epoch = 0;
      tag_epoch = 0;
      generation_open = 0;
      request_serial = 0;
      completion_serial = 0;
      timeout_period = 0;
      window_check = 0;
      count_restored = 0;
      count_generated = 0;
      count_generated_timeout = 0;
      count_dropped_posted = 0;
      count_dropped_completions = 0;
      count_lost = 0;
      last_restored = null;
      for (int k = 0; k < 5; k++)
        count_accepted[k] = 0;
      for (int p = 0; p < 4; p++) begin
        fence[p] = PORT_OPEN;
        fence_floor[p] = -1;
        link_wait[p] = 0;
        accept_count[p] = 0;
        completion_count[p] = 0;
        ring[p] = 0;
        issue_count[p] = 0;
        count_left[p] = 0;
        egress_count[p] = 0;
        window_failed[p] = 0;
      end
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    endfunction

    // requests and completions the bench sends

    function ctu_request make_request(int port, int kind);
      ctu_request request = new();
      header_t header = random.bits();
      int key;
      request_serial++;
      key = (request_serial * 32'h2C9277B5 + key_salt) & 32'h3FFF_FFFF;
      request.serial = request_serial;
      request.port = port;
      request.kind = kind;
      request.key = key;
      header[31:0] = request_serial;
      header[95:80] = key[29:14];
      header[77:64] = key[13:0];
      if (random.chance(20))
        header[105:96] = random.chance(25) ? 10'd0 : 10'(random.range(1, 1023));
      else
        header[105:96] = 10'(random.range(1, 64));
      case (kind)
        KIND_POSTED: header[130:128] = 3'd0;
        KIND_ORDERED: header[130:128] = random.chance(15) ? 3'(random.range(4, 7)) : 3'd1;
        KIND_UIO_READ: header[130:128] = 3'd2;
        default: header[130:128] = 3'd3;
      endcase
      request.header = header;
      request.carries_data = (kind == KIND_UIO_READ) || (kind == KIND_ORDERED && random.chance(60));
      request_by_serial[request.serial] = request;
      request_by_key[key] = request;
      return request;
    endfunction

    function ctu_completion make_completion(int port, logic [13:0] tag, ctu_request intended,
                                            int length, int byte_count, int status);
      ctu_completion completion = new();
      header_t header = random.bits();
      completion_serial++;
      completion.serial = completion_serial;
      completion.port = port;
      completion.intended = intended;
      header[31:0] = 32'h8000_0000 | completion_serial;
      header[127:125] = random.chance(50) ? 3'b010 : 3'b000;
      header[124:120] = 5'b01010;
      header[105:96] = length[9:0];
      header[95:80] = 16'(random.range(1, 65535));
      header[79:77] = status[2:0];
      header[75:64] = byte_count[11:0];
      header[45:32] = tag;
      if (intended != null) begin
        header[118:116] = intended.header[118:116];
        header[110:108] = intended.header[110:108];
        header[63:48] = intended.header[95:80];
      end
      completion.header = header;
      completion.last = completion_is_last(header);
      completion_by_serial[completion.serial] = completion;
      return completion;
    endfunction

    // fence state of a port, as the test knows it

    function void fence_begin(int port, fence_t state);
      if (fence[port] == PORT_OPEN) begin
        foreach (live[serial]) begin
          if (live[serial].port == port)
            live[serial].may_fence = 1;
        end
        // a completion still queued in the unit when the fence begins is dropped there like one accepted after it
        foreach (completion_queue[port][i]) begin
          if (completion_queue[port][i].owner != null && completion_queue[port][i].owner.kind == KIND_ORDERED)
            completion_queue[port][i].fence_drop = 1;
        end
        fence_floor[port] = -1;
      end
      fence[port] = state;
    endfunction

    function void fence_set(int port, fence_t state);
      if (fence[port] == PORT_OPEN)
        fence_begin(port, state);
      else
        fence[port] = state;
    endfunction

    function void fence_end(int port);
      if (link_wait[port])
        fail($sformatf("port %0d left its fence before its link went down after an uncorrectable error", port));
      fence[port] = PORT_OPEN;
    endfunction

    // a fence after an uncorrectable error waits for the link to fall and rise
    function void link_fell(int port);
      link_wait[port] = 0;
    endfunction

    function logic [3:0] link_wait_ports();
      return {link_wait[3], link_wait[2], link_wait[1], link_wait[0]};
    endfunction

    // fabric-tag bit 13: each core reset alone inverts it, and a reset of both domains starts again from 0
    function void core_reset(bit with_apb = 0);
      foreach (live[serial]) begin
        live[serial].state = REQUEST_ENDED;
        live[serial].end_kind = END_VOID;
        live[serial].end_cycle = cycle;
      end
      live.delete();
      tag_owner.delete();
      generation.delete();
      last_holder.delete();
      generation_seen.delete();
      generation_open = !with_apb;
      for (int p = 0; p < 4; p++) begin
        posted_queue[p].delete();
        ordered_queue[p].delete();
        uio_write_queue[p].delete();
        uio_write_accepts[p].delete();
        completion_queue[p].delete();
        ring[p] = 0;
        issue_count[p] = 0;
        fence_floor[p] = -1;
        link_wait[p] = 0;
      end
      count_dropped_completions = 0;
      count_generated_timeout = 0;
      count_lost = 0;
      epoch++;
      tag_epoch = with_apb ? 1'b0 : !tag_epoch;
    endfunction

    function bit timeout_allowed(ctu_request request, int first_valid);
      if (timeout_period == 0 || request.state != REQUEST_ISSUED)
        return 0;
      return first_valid - request.issue_cycle >= 2 * timeout_period - TIMEOUT_SLACK;
    endfunction

    function bit posted_droppable(ctu_request request);
      return request.may_fence || request.must_fence || request.must_drop;
    endfunction

    function void end_request(ctu_request request, end_kind_t kind);
      request.state = REQUEST_ENDED;
      request.end_kind = kind;
      request.end_cycle = cycle;
      live.delete(request.serial);
      if (request.issue_cycle >= 0) begin
        int base = tag_base(request.tag);
        if (tag_owner.exists(base) && tag_owner[base] == request)
          tag_owner.delete(base);
        tag_ended(request, kind);
      end
    endfunction

    // The unit advances a tag's generation when it ends the tag itself: by a generated error completion, or by
    // an uncorrectable error on a completion that was not the last. The next holder may leave on another port
    // before this end is seen, so its generation is checked here.
    function void tag_ended(ctu_request request, end_kind_t kind);
      int base = tag_base(request.tag);
      int value = int'(request.tag[12:11]);
      if (kind == END_ERROR || (kind == END_LOST && request.lost_early))
        value = (value + 1) % 4;
      if (last_holder.exists(base) && last_holder[base] == request)
        generation[base] = value;
      if (request.successor != null)
        check_generation(request.successor, value);
    endfunction

    function void check_generation(ctu_request request, int expected);
      if (int'(request.tag[12:11]) != expected)
        fail($sformatf("%s took tag %h of generation %0d, expected generation %0d", request.describe(), request.tag,
                       request.tag[12:11], expected));
    endfunction

    // generation of a tag at its allocation, checked now or when its previous holder ends
    function void tag_issued(ctu_request request);
      int base = tag_base(request.tag);
      ctu_request previous = last_holder.exists(base) ? last_holder[base] : null;
      if (request.tag[13] != tag_epoch)
        fail($sformatf("%s took tag %h of epoch %0d, expected %0d", request.describe(), request.tag, request.tag[13],
                       tag_epoch));
      if (previous != null && previous.state != REQUEST_ENDED)
        previous.successor = request;
      else if (!generation_open || generation_seen.exists(base))
        check_generation(request, generation.exists(base) ? generation[base] : 0);
      generation_seen[base] = 1;
      last_holder[base] = request;
    endfunction

    // a UIO read counts double words, every other request its completions' byte count
    function bit last_of_owner(ctu_request owner, header_t header);
      int length = int'(header[105:96]);
      if (owner.kind != KIND_UIO_READ)
        return completion_is_last(header);
      if (header[79:77] != 3'd0 || (owner.received + length) % 1024 == int'(owner.header[105:96]))
        return 1;
      owner.received = (owner.received + length) % 1024;
      return 0;
    endfunction

    // inputs

    function void request_accepted(int port, header_t header);
      ctu_request request;
      int serial = int'(header[31:0]);
      if (!request_by_serial.exists(serial)) begin
        fail($sformatf("req%0d accepted a header that the bench did not make: %h", port, header));
        return;
      end
      request = request_by_serial[serial];
      if (request.state != REQUEST_NEW || request.port != port) begin
        fail($sformatf("req%0d accepted %s again (%s, %s, accepted in cycle %0d, epoch %0d of %0d)", port,
                       request.describe(), request.state.name(), request.end_kind.name(), request.accept_cycle,
                       request.epoch, epoch));
        return;
      end
      request.state = REQUEST_PENDING;
      request.epoch = epoch;
      request.accept_cycle = cycle;
      request.accept_order = accept_count[port]++;
      count_accepted[request.kind]++;
      live[serial] = request;
      if (fence[port] == PORT_FENCED) begin
        request.must_fence = 1;
        request.may_fence = 1;
      end else if (fence[port] == PORT_UNSURE) begin
        request.may_fence = 1;
      end
      case (request.kind)
        KIND_POSTED: posted_queue[port].push_back(request);
        KIND_ORDERED: ordered_queue[port].push_back(request);
        KIND_UIO_WRITE: begin
          if (window_check)
            check_uio_outstanding(request);
          uio_write_queue[port].push_back(request);
          uio_write_accepts[port].push_back(cycle);
        end
        default: ;
      endcase
    endfunction

    function void check_uio_outstanding(ctu_request request);
      int outstanding = 0;
      foreach (uio_write_queue[request.port][i]) begin
        ctu_request write = uio_write_queue[request.port][i];
        if (write.state != REQUEST_ENDED && write.last_accepted_cycle < 0)
          outstanding++;
      end
      if (outstanding >= 256)
        fail($sformatf("req%0d accepted %s while %0d UIO writes of the port were outstanding",
                       request.port, request.describe(), outstanding));
    endfunction

    // UIO writes accepted on a port in the cycles (after, upto]
    function int uio_writes_between(int port, int after, int upto);
      int count = 0;
      foreach (uio_write_accepts[port][i]) begin
        if (uio_write_accepts[port][i] > after && uio_write_accepts[port][i] <= upto)
          count++;
      end
      return count;
    endfunction

    function void completion_accepted(int port, header_t header);
      ctu_completion completion;
      ctu_request owner;
      int serial = int'(header[30:0]);
      int tag = int'(header[45:32]);
      if (header[31] !== 1'b1 || !completion_by_serial.exists(serial)) begin
        fail($sformatf("cpl%0d accepted a header that the bench did not make: %h", port, header));
        return;
      end
      completion = completion_by_serial[serial];
      if (completion.accepted) begin
        fail($sformatf("cpl%0d accepted completion %0d twice", port, serial));
        return;
      end
      completion.accepted = 1;
      completion.port = port;
      completion.epoch = epoch;
      completion.accept_cycle = cycle;
      completion.order = completion_count[port]++;
      count_accepted[4]++;
      completion_queue[port].push_back(completion);
      // a fenced port drops completions for its own ordered tags without counting them, and the walk answers them
      if (fence[port] == PORT_FENCED && header[42] == 1'b0 && header[39:38] == 2'(port)) begin
        completion.fence_drop = 1;
        completion.expect_drop = 1;
        completion.reason = "ordered completion on a fenced port";
        return;
      end
      // a completion for a request from before a core reset is unexpected, whatever request holds its tag now
      if (completion.intended != null && completion.intended.epoch != epoch) begin
        completion.expect_drop = 1;
        completion.reason = $sformatf("sent for %s from before a core reset", completion.intended.describe());
        return;
      end
      if (header[45] !== tag_epoch) begin
        completion.expect_drop = 1;
        completion.reason = "fabric tag of another epoch";
        return;
      end
      if (!tag_owner.exists(tag_base(header[45:32]))) begin
        completion.expect_drop = 1;
        completion.reason = "tag not outstanding";
        if (completion.intended != null)
          completion.reason = $sformatf("tag not outstanding; sent for %s, %s by %s in cycle %0d", completion.intended.describe(),
                                        completion.intended.state.name(), completion.intended.end_kind.name(),
                                        completion.intended.end_cycle);
        return;
      end
      owner = tag_owner[tag_base(header[45:32])];
      if (owner.tag != header[45:32]) begin
        completion.expect_drop = 1;
        completion.reason = $sformatf("tag %h outstanding for %s", owner.tag, owner.describe());
        return;
      end
      if (owner.port != port) begin
        completion.expect_drop = 1;
        completion.reason = $sformatf("tag outstanding for port %0d", owner.port);
        return;
      end
      completion.owner = owner;
      completion.last = last_of_owner(owner, header);
      if (owner.lost_target) begin
        completion.lost = 1;
        count_lost++;
        // a completion right behind a first one that is not the last reaches the word before the late free
        if (owner.lost_pair && !completion.last) begin
          owner.lost_pair = 0;
          return;
        end
        owner.lost_early = !completion.last;
        if (owner.kind == KIND_UIO_WRITE) begin
          foreach (posted_queue[port][i]) begin
            if (posted_queue[port][i].state == REQUEST_PENDING &&
                posted_queue[port][i].accept_order > owner.accept_order)
              posted_queue[port][i].must_drop = 1;
          end
        end
        end_request(owner, END_LOST);
        fence_begin(port, PORT_UNSURE);
        link_wait[port] = 1;
        return;
      end
      // near a fence edge the completion of an outstanding ordered tag either completes or is dropped uncounted; a
      // stale one there is taken as counted
      if (fence[port] == PORT_UNSURE && owner.kind == KIND_ORDERED)
        completion.fence_drop = 1;
      if (completion.last) begin
        owner.last_accepted_cycle = cycle;
        tag_owner.delete(tag_base(header[45:32]));
      end
    endfunction

    // outputs

    function bit completion_droppable(ctu_completion completion);
      if (completion.expect_drop || completion.lost || completion.fence_drop || completion.epoch != epoch)
        return 1;
      if (completion.owner == null)
        return 1;
      return completion.owner.state == REQUEST_ENDED &&
             (completion.owner.end_kind == END_ERROR || completion.owner.end_kind == END_LOST ||
              completion.owner.end_kind == END_VOID);
    endfunction

    function void drop_completion(ctu_completion completion, string reason);
      if (completion.restored || completion.dropped)
        return;
      completion.dropped = 1;
      if (!completion_droppable(completion)) begin
        fail($sformatf("egr%0d: completion %0d accepted in cycle %0d for %s never left (%s)",
                       completion.port, completion.serial, completion.accept_cycle,
                       completion.owner.describe(), reason));
        return;
      end
      if (!completion.lost && !completion.fence_drop)
        count_dropped_completions++;
    endfunction

    function void drop_posted(ctu_request request, string reason);
      if (request.state != REQUEST_PENDING)
        return;
      if (!posted_droppable(request))
        fail($sformatf("egr%0d: %s accepted in cycle %0d was lost (%s)", request.port,
                       request.describe(), request.accept_cycle, reason));
      count_dropped_posted++;
      end_request(request, END_DROPPED);
    endfunction

    // returns the request issued by this header, for the fabric
    function ctu_request egress(int port, header_t header, int first_valid, output int latency);
      int code = int'(header[130:128]);
      latency = -1;
      egress_count[port]++;
      if (header[143:131] != 13'd0)
        fail($sformatf("egr%0d: sideband bits 143:131 not zero: %h", port, header));
      if (code == 4) begin
        if (header[31:0] == 32'd0)
          egress_generated(port, header, first_valid);
        else
          latency = egress_restored(port, header, first_valid);
        return null;
      end
      if (code > 4) begin
        fail($sformatf("egr%0d: header of class %0d: %h", port, code, header));
        return null;
      end
      return egress_request(port, header, first_valid);
    endfunction

    function ctu_request egress_request(int port, header_t header, int first_valid);
      ctu_request request;
      header_t expected;
      int serial = int'(header[31:0]);
      logic [13:0] tag;
      if (!request_by_serial.exists(serial)) begin
        fail($sformatf("egr%0d: unknown request header %h", port, header));
        return null;
      end
      request = request_by_serial[serial];
      if (request.state != REQUEST_PENDING || request.epoch != epoch) begin
        fail($sformatf("egr%0d: %s left again or after its end (%s)", port, request.describe(),
                       request.end_kind.name()));
        return null;
      end
      if (request.port != port) begin
        fail($sformatf("egr%0d: %s left on the wrong port", port, request.describe()));
        return null;
      end
      if (request.kind == KIND_POSTED) begin
        egress_posted(request, header);
        return null;
      end
      if (request.must_fence)
        fail($sformatf("egr%0d: %s accepted while the port was fenced was issued", port, request.describe()));
      tag = header[77:64];
      expected = request.header;
      expected[143:128] = (request.kind == KIND_ORDERED) ? 16'd1 : 16'(request.kind);
      if (request.kind == KIND_ORDERED) begin
        expected[77:64] = ordered_tag(port, ring[port]);
        expected[77:75] = tag[13:11];
        ring[port] = (ring[port] + 1) % 256;
        if (header !== expected)
          fail($sformatf("egr%0d: %s re-tagged wrongly (ring %0d)\n  expected %h\n  seen     %h", port,
                         request.describe(), (ring[port] + 255) % 256, expected, header));
        while (ordered_queue[port].size() > 0 && ordered_queue[port][0].state == REQUEST_ENDED)
          void'(ordered_queue[port].pop_front());
        if (ordered_queue[port].size() == 0 || ordered_queue[port][0] != request)
          fail($sformatf("egr%0d: %s left ahead of the earlier %s (rule 3)", port, request.describe(),
                         ordered_queue[port].size() > 0 ? ordered_queue[port][0].describe() : "none"));
        else
          void'(ordered_queue[port].pop_front());
        while (posted_queue[port].size() > 0 && posted_queue[port][0].accept_order < request.accept_order) begin
          ctu_request posted = posted_queue[port].pop_front();
          drop_posted(posted, $sformatf("%s passed it (rule 3)", request.describe()));
        end
        if (tag_owner.exists(tag_base(tag)))
          fail($sformatf("egr%0d: ordered tag %h given to %s while %s still holds it", port, tag,
                         request.describe(), tag_owner[tag_base(tag)].describe()));
        request.issue_order = issue_count[port]++;
      end else begin
        expected[77:64] = tag;
        if (header !== expected)
          fail($sformatf("egr%0d: %s re-tagged wrongly\n  expected %h\n  seen     %h", port,
                         request.describe(), expected, header));
        if (tag[13] !== tag_epoch || tag[10] != 1'b1)
          fail($sformatf("egr%0d: %s took tag %h, which is not a UIO tag of epoch %0d", port, request.describe(), tag,
                         tag_epoch));
        if (tag_owner.exists(tag_base(tag))) begin
          ctu_request holder = tag_owner[tag_base(tag)];
          if (holder.may_fence || timeout_allowed(holder, first_valid)) begin
            holder.displaced = 1;
          end else begin
            fail($sformatf("egr%0d: UIO tag %h given to %s while %s still holds it", port, tag,
                           request.describe(), holder.describe()));
          end
        end
        if (request.expect_lowest)
          check_lowest(request, tag);
      end
      request.state = REQUEST_ISSUED;
      request.tag = tag;
      request.issue_cycle = first_valid;
      tag_owner[tag_base(tag)] = request;
      tag_issued(request);
      return request;
    endfunction

    function void check_lowest(ctu_request request, logic [13:0] tag);
      for (int index = 0; index < int'(tag[7:0]); index++) begin
        int candidate = int'({4'b0001, tag[9:8], 8'(index)});
        if (!tag_owner.exists(candidate)) begin
          fail($sformatf("%s took UIO index %0d of bank %0d while index %0d was free", request.describe(),
                         tag[7:0], tag[9:8], index));
          return;
        end
      end
    endfunction

    function void egress_posted(ctu_request request, header_t header);
      int port = request.port;
      header_t expected = request.header;
      expected[143:128] = 16'd0;
      if (header !== expected)
        fail($sformatf("egr%0d: %s changed\n  expected %h\n  seen     %h", port, request.describe(),
                       expected, header));
      if (request.must_fence)
        fail($sformatf("egr%0d: %s accepted while the port was fenced left", port, request.describe()));
      if (request.must_drop)
        fail($sformatf("egr%0d: %s queued behind a UIO write lost to an uncorrectable error left", port,
                       request.describe()));
      while (posted_queue[port].size() > 0 && posted_queue[port][0] != request) begin
        ctu_request earlier = posted_queue[port].pop_front();
        drop_posted(earlier, $sformatf("%s left ahead of it (rule 2)", request.describe()));
      end
      if (posted_queue[port].size() > 0)
        void'(posted_queue[port].pop_front());
      while (uio_write_queue[port].size() > 0 && uio_write_queue[port][0].state == REQUEST_ENDED)
        void'(uio_write_queue[port].pop_front());
      if (uio_write_queue[port].size() > 0 &&
          uio_write_queue[port][0].accept_order < request.accept_order)
        fail($sformatf("egr%0d: %s left before the last completion of the earlier %s (rule 4)", port,
                       request.describe(), uio_write_queue[port][0].describe()));
      if (window_check && !window_failed[port]) begin
        int writes = uio_writes_between(port, request.accept_cycle, cycle - 16);
        window_failed[port] = writes > 255;
        if (writes > 255)
          fail($sformatf("req%0d accepted %0d UIO writes while %s was queued", port, writes,
                         request.describe()));
      end
      count_left[port]++;
      end_request(request, END_LEFT);
    endfunction

    function void egress_generated(int port, header_t header, int first_valid);
      ctu_request request;
      header_t expected;
      int key = generated_key(header);
      if (!request_by_key.exists(key)) begin
        fail($sformatf("egr%0d: generated completion for no request of the bench: %h", port, header));
        return;
      end
      request = request_by_key[key];
      if (request.port != port || request.kind == KIND_POSTED || request.epoch != epoch ||
          request.state == REQUEST_NEW) begin
        fail($sformatf("egr%0d: generated completion for %s: %h", port, request.describe(), header));
        return;
      end
      if (request.state == REQUEST_ENDED) begin
        fail($sformatf("egr%0d: %s ended twice (%s, then a generated completion)", port,
                       request.describe(), request.end_kind.name()));
        return;
      end
      expected = generated_completion(request.header);
      if (header !== expected)
        fail($sformatf("egr%0d: generated completion of %s wrong\n  expected %h\n  seen     %h", port,
                       request.describe(), expected, header));
      if (request.state == REQUEST_PENDING) begin
        if (!request.may_fence)
          fail($sformatf("egr%0d: %s got a generated completion without being issued, and its port was not fenced",
                         port, request.describe()));
        if (request.kind == KIND_ORDERED)
          check_refused_order(request);
      end else begin
        if (request.may_fence) begin
          // near a fence edge an expired ordered tag may have got its timeout error before the fence began, in
          // any order; the walk's errors after it still leave in ring order
          if (request.kind == KIND_ORDERED && fence[port] != PORT_OPEN &&
              !(fence[port] == PORT_UNSURE && timeout_allowed(request, first_valid))) begin
            if (request.issue_order <= fence_floor[port])
              fail($sformatf("egr%0d: generated completion of %s (issue %0d) out of ring order (rule 5)", port,
                             request.describe(), request.issue_order));
            fence_floor[port] = request.issue_order;
          end
        end else if (request.displaced) begin
          count_generated_timeout++;
        end else if (timeout_allowed(request, first_valid)) begin
          count_generated_timeout++;
        end else begin
          fail($sformatf("egr%0d: generated completion of %s issued in cycle %0d, with no fence and no timeout due",
                         port, request.describe(), request.issue_cycle));
        end
      end
      count_generated++;
      end_request(request, END_ERROR);
    endfunction

    // an ordered request refused without a tag waits for the walk, then leaves in arrival order
    function void check_refused_order(ctu_request request);
      int port = request.port;
      foreach (live[serial]) begin
        ctu_request older = live[serial];
        if (older.port == port && older.kind == KIND_ORDERED && older.state == REQUEST_ISSUED &&
            older.accept_order < request.accept_order) begin
          fail($sformatf("egr%0d: generated completion of %s, refused without a tag, left before that of the earlier %s (rule 5)",
                         port, request.describe(), older.describe()));
          return;
        end
      end
      while (ordered_queue[port].size() > 0 && ordered_queue[port][0].state == REQUEST_ENDED)
        void'(ordered_queue[port].pop_front());
      if (ordered_queue[port].size() == 0 || ordered_queue[port][0] != request)
        fail($sformatf("egr%0d: generated completion of %s left ahead of the earlier %s (rule 5)", port,
                       request.describe(), ordered_queue[port].size() > 0 ? ordered_queue[port][0].describe() : "none"));
      else
        void'(ordered_queue[port].pop_front());
    endfunction

    // A late completion can meet its tag after a timeout freed it and the same port took it again, before the
    // new request was seen on egress. It then completes that request, as the tag's owner at its lookup.
    function void adopt_new_owner(ctu_completion completion);
      int tag = tag_base(completion.header[45:32]);
      ctu_request candidate;
      if (completion.lost || completion.fence_drop || completion.header[45] !== tag_epoch || !tag_owner.exists(tag))
        return;
      if (completion.intended != null && completion.intended.epoch != epoch)
        return;
      candidate = tag_owner[tag];
      if (candidate == completion.owner || candidate.tag != completion.header[45:32] || candidate.port != completion.port ||
          candidate.issue_cycle < completion.accept_cycle - 8)
        return;
      if (completion.owner != null && !(completion.owner.state == REQUEST_ENDED &&
                                        completion.owner.end_kind == END_ERROR))
        return;
      completion.expect_drop = 0;
      completion.owner = candidate;
      if (completion.last) begin
        candidate.last_accepted_cycle = completion.accept_cycle;
        tag_owner.delete(tag);
      end
    endfunction

    function int egress_restored(int port, header_t header, int first_valid);
      ctu_completion completion;
      ctu_request owner;
      header_t expected;
      int serial = int'(header[30:0]);
      if (header[31] !== 1'b1 || !completion_by_serial.exists(serial)) begin
        fail($sformatf("egr%0d: unknown completion %h", port, header));
        return -1;
      end
      completion = completion_by_serial[serial];
      if (!completion.accepted || completion.port != port || completion.epoch != epoch) begin
        fail($sformatf("egr%0d: completion %0d left on a port or in an epoch it was not accepted in", port, serial));
        return -1;
      end
      if (completion.restored || completion.dropped) begin
        fail($sformatf("egr%0d: completion %0d left %s", port, serial,
                       completion.restored ? "twice" : "after a later completion (rule 1)"));
        return -1;
      end
      adopt_new_owner(completion);
      if (completion.expect_drop || completion.lost) begin
        fail($sformatf("egr%0d: completion %0d accepted in cycle %0d for tag %h should have been dropped (%s): %h",
                       port, serial, completion.accept_cycle, completion.header[45:32],
                       completion.lost ? "uncorrectable state" : completion.reason, header));
        completion.restored = 1;
        return -1;
      end
      owner = completion.owner;
      if (owner.state == REQUEST_ENDED || owner.displaced) begin
        fail($sformatf("egr%0d: completion %0d restored for %s after its end (%s)", port, serial,
                       owner.describe(), owner.end_kind.name()));
      end
      expected = completion.header;
      expected[143:128] = 16'd4;
      expected[45:32] = owner.header[77:64];
      if (header !== expected)
        fail($sformatf("egr%0d: completion %0d for %s restored wrongly\n  expected %h\n  seen     %h", port,
                       serial, owner.describe(), expected, header));
      while (completion_queue[port].size() > 0 && completion_queue[port][0] != completion) begin
        ctu_completion skipped = completion_queue[port].pop_front();
        drop_completion(skipped, $sformatf("completion %0d passed it (rule 1)", serial));
      end
      if (completion_queue[port].size() > 0)
        void'(completion_queue[port].pop_front());
      completion.restored = 1;
      last_restored = completion;
      completion.latency = first_valid - completion.accept_cycle;
      count_restored++;
      if (completion.last && owner.state != REQUEST_ENDED)
        end_request(owner, END_COMPLETION);
      return completion.latency;
    endfunction

    // every completion that has not left by now is dropped
    function void settle_completions();
      for (int p = 0; p < 4; p++) begin
        while (completion_queue[p].size() > 0) begin
          ctu_completion completion = completion_queue[p].pop_front();
          drop_completion(completion, "nothing left after it");
        end
      end
    endfunction

    // every posted write that has not left by now is dropped
    function void settle_posted();
      for (int p = 0; p < 4; p++) begin
        while (posted_queue[p].size() > 0) begin
          ctu_request posted = posted_queue[p].pop_front();
          drop_posted(posted, "it never left");
        end
      end
    endfunction

    function int pending_ordered(int port);
      int count = 0;
      foreach (ordered_queue[port][i]) begin
        if (ordered_queue[port][i].state == REQUEST_PENDING)
          count++;
      end
      return count;
    endfunction

    function int live_count(int port, bit posted);
      int count = 0;
      foreach (live[serial]) begin
        if ((port < 0 || live[serial].port == port) && (posted || live[serial].kind != KIND_POSTED))
          count++;
      end
      return count;
    endfunction

    function void final_check();
      settle_completions();
      settle_posted();
      foreach (live[serial]) begin
        ctu_request request = live[serial];
        fail($sformatf("%s accepted in cycle %0d never ended (%s%s)", request.describe(),
                       request.accept_cycle, request.state.name(),
                       request.state == REQUEST_ISSUED ? $sformatf(", tag %h", request.tag) : ""));
        if (errors > 40)
          break;
      end
    endfunction

    function void summary();
      $display("requests accepted: posted %0d, ordered %0d, UIO read %0d, UIO write %0d; completions %0d",
               count_accepted[0], count_accepted[1], count_accepted[2], count_accepted[3], count_accepted[4]);
      $display("egress: %0d %0d %0d %0d; restored %0d, generated %0d (timeout %0d), dropped completions %0d, dropped posted %0d, lost %0d",
               egress_count[0], egress_count[1], egress_count[2], egress_count[3], count_restored,
               count_generated, count_generated_timeout, count_dropped_completions, count_dropped_posted,
               count_lost);
    endfunction
  endclass

  class ctu_fabric_entry;
    int due;
    ctu_completion completion;
  endclass

  // answers every issued request on its own port's completion stream
  class ctu_fabric;
    ctu_reference_model model;
    ctu_random random;
    int delay_low;
    int delay_high;
    int split_percent;
    int error_percent;
    bit enabled[4];
    ctu_fabric_entry scheduled[4][$];
    ctu_request held[$];
    ctu_completion ready[4][$];

    function new(ctu_reference_model model, longint unsigned seed);
      this.model = model;
      random = new(seed);
      delay_low = 4;
      delay_high = 16;
      split_percent = 20;
      error_percent = 3;
      for (int p = 0; p < 4; p++)
        enabled[p] = 1;
    endfunction

    function void issued(ctu_request request);
      case (request.answer)
        ANSWER_NORMAL: answer(request, random.range(delay_low, delay_high));
        ANSWER_HOLD: held.push_back(request);
        default: ;
      endcase
    endfunction

    function void schedule(int port, ctu_completion completion, int due);
      ctu_fabric_entry entry = new();
      int position = scheduled[port].size();
      entry.due = due;
      entry.completion = completion;
      while (position > 0 && scheduled[port][position - 1].due > due)
        position--;
      scheduled[port].insert(position, entry);
    endfunction

    // completions of one request keep their order
    function void answer(ctu_request request, int delay);
      int length = (request.header[105:96] == 10'd0) ? 1024 : int'(request.header[105:96]);
      int due = model.cycle + delay;
      request.answered = 1;
      // a UIO read is answered with its whole length, since its last completion is found by counting
      if (!request.carries_data && request.kind == KIND_UIO_READ) begin
        schedule(request.port, model.make_completion(request.port, request.tag, request, length % 1024,
                                                     (4 * length) % 4096, random.chance(error_percent) ? 1 : 0), due);
        return;
      end
      if (!request.carries_data) begin
        schedule(request.port, model.make_completion(request.port, request.tag, request, 0, 4,
                                                     random.chance(error_percent) ? 1 : 0), due);
        return;
      end
      if (random.chance(error_percent)) begin
        schedule(request.port, model.make_completion(request.port, request.tag, request, 0, 4 * length, 4), due);
        return;
      end
      if (length >= 2 && random.chance(split_percent)) begin
        int remaining = length;
        int pieces = random.range(2, 3);
        for (int i = 0; i < pieces && remaining > 0; i++) begin
          int piece = (i == pieces - 1) ? remaining : random.range(1, (remaining + 1) / 2);
          schedule(request.port, model.make_completion(request.port, request.tag, request, piece % 1024,
                                                       (4 * remaining) % 4096, 0), due);
          remaining -= piece;
          due += random.range(1, 4);
        end
        return;
      end
      schedule(request.port, model.make_completion(request.port, request.tag, request, length % 1024,
                                                   (4 * length) % 4096, 0), due);
    endfunction

    function void release_held(ctu_request request, int delay);
      foreach (held[i]) begin
        if (held[i] == request) begin
          held.delete(i);
          answer(request, delay);
          return;
        end
      end
    endfunction

    function void forget_request(ctu_request request);
      foreach (held[i]) begin
        if (held[i] == request) begin
          held.delete(i);
          return;
        end
      end
    endfunction

    function void release_all(int delay_low, int delay_high);
      while (held.size() > 0) begin
        ctu_request request = held.pop_front();
        if (request.state == REQUEST_ISSUED && request.epoch == model.epoch)
          answer(request, random.range(delay_low, delay_high));
      end
    endfunction

    function void forget_port(int port);
      ctu_request kept[$];
      scheduled[port].delete();
      ready[port].delete();
      foreach (held[i]) begin
        if (held[i].port != port)
          kept.push_back(held[i]);
      end
      held = kept;
    endfunction

    function void forget_all();
      for (int p = 0; p < 4; p++) begin
        scheduled[p].delete();
        ready[p].delete();
      end
      held.delete();
    endfunction

    function void tick();
      for (int p = 0; p < 4; p++) begin
        while (enabled[p] && scheduled[p].size() > 0 && scheduled[p][0].due <= model.cycle) begin
          ctu_fabric_entry entry = scheduled[p].pop_front();
          ready[p].push_back(entry.completion);
        end
      end
    endfunction

    function bit idle();
      for (int p = 0; p < 4; p++) begin
        if (scheduled[p].size() > 0 || ready[p].size() > 0)
          return 0;
      end
      return 1;
    endfunction
  endclass

endpackage
