// Autunite-IOMMU reference model

package iommu_model;

  // Response codes
  localparam logic [2:0] STATUS_OK          = 3'd0;
  localparam logic [2:0] STATUS_TRANSLATION = 3'd1;
  localparam logic [2:0] STATUS_PERMISSION  = 3'd2;
  localparam logic [2:0] STATUS_ACCESS      = 3'd3;
  localparam logic [2:0] STATUS_RANGE       = 3'd4;
  localparam logic [2:0] STATUS_UNROUTED    = 3'd5;
  localparam logic [2:0] STATUS_BUS_ERROR   = 3'd6;

  // A table write whose B response has not been seen finishes at NEVER
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  typedef struct {
    logic [63:0] addr;
    logic [15:0] rid;
    logic [7:0]  tag;
    logic [11:0] len;
    logic        write;
  } request_t;

  typedef struct {
    logic        valid;
    logic [2:0]  depth;
    logic [39:0] base;
    logic [15:0] key_rid;
    logic [15:0] key_mask;
    logic        bypass_enable;
    logic [23:0] bypass_base;
    logic [11:0] bypass_size;
    logic [14:0] spare;
  } descriptor_t;

  typedef struct {
    logic [127:0] value;
    longint       start_edge;
    longint       finish_edge;
  } table_record_t;

  typedef struct {
    logic [2:0]  status;
    logic [39:0] real_page;
    logic        read;
    logic        write;
  } walk_result_t;

  typedef struct {
    logic [39:0] table_page;
    int          level;
    int          version;
  } walk_step_t;

  typedef struct {
    longint unsigned word;
    logic [63:0]     old_value;
    logic [63:0]     new_value;
    int              version;
  } memory_change_t;

  typedef struct {
    bit          by_page;
    bit          every_endpoint;
    logic [7:0]  endpoint;
    logic [43:0] page;
    int          memory_version;
    int          descriptor_index;
    longint      registered_edge;
  } invalidation_t;

  // Shared run state
  real    clock_period_ns = 1.0;
  longint edge_now = 0;
  int     error_count = 0;
  int     config_miss_contexts = 0;

  // Tables as seen through their write history since the last core reset
  table_record_t routing_history[256][$];
  table_record_t descriptor_history[256][$];
  int            descriptor_floor[256];

  // Memory image of the TCE tables, one 64-bit word per key (address / 8)
  logic [63:0]    memory_words[longint unsigned];
  memory_change_t memory_changes[$];
  int             memory_version = 0;
  int             memory_floor_global = 0;
  int             memory_floor_endpoint[256];
  int             memory_floor_page[longint unsigned];
  logic [1:0]     error_blocks[longint unsigned];

  invalidation_t  invalidations_open[$];

  // Report a failed check
  function automatic void fail(input string text);
    error_count++;
    $display("BENCH FAIL at edge %0d: %s", edge_now, text);
  endfunction

  function automatic string status_name(input logic [2:0] status);
    case (status)
      STATUS_OK:          return "OK";
      STATUS_TRANSLATION: return "TRANSLATION_FAULT";
      STATUS_PERMISSION:  return "PERMISSION_FAULT";
      STATUS_ACCESS:      return "ACCESS_FAULT";
      STATUS_RANGE:       return "RANGE_FAULT";
      STATUS_UNROUTED:    return "UNROUTED";
      STATUS_BUS_ERROR:   return "BUS_ERROR";
      default:            return "RESERVED";
    endcase
  endfunction

  // Descriptor fields
  function automatic descriptor_t decode_descriptor(input logic [127:0] value);
    descriptor_t descriptor;
    descriptor.valid         = value[0];
    descriptor.depth         = value[3:1];
    descriptor.base          = value[43:4];
    descriptor.key_rid       = value[59:44];
    descriptor.key_mask      = value[75:60];
    descriptor.bypass_enable = value[76];
    descriptor.bypass_base   = value[100:77];
    descriptor.bypass_size   = value[112:101];
    descriptor.spare         = value[127:113];
    return descriptor;
  endfunction

  function automatic logic [127:0] encode_descriptor(input descriptor_t descriptor);
    return {descriptor.spare, descriptor.bypass_size, descriptor.bypass_base, descriptor.bypass_enable,
            descriptor.key_mask, descriptor.key_rid, descriptor.base, descriptor.depth, descriptor.valid};
  endfunction

  function automatic bit descriptor_usable(input descriptor_t descriptor);
    return descriptor.valid && descriptor.depth >= 1 && descriptor.depth <= 5;
  endfunction

  // Clear the tables and caches at a core reset
  function automatic void model_core_reset(input longint reset_edge);
    table_record_t empty;
    empty.value       = '0;
    empty.start_edge  = -1;
    empty.finish_edge = reset_edge;
    for (int index = 0; index < 256; index++) begin
      routing_history[index].delete();
      descriptor_history[index].delete();
      routing_history[index].push_back(empty);
      descriptor_history[index].push_back(empty);
      descriptor_floor[index] = 0;
      memory_floor_endpoint[index] = 0;
    end
    memory_floor_global = memory_version;
    memory_floor_page.delete();
    invalidations_open.delete();
  endfunction

  // Table writes
  function automatic void table_write_begin(input bit descriptor_table, input int index,
                                            input logic [127:0] value, input longint start_edge);
    table_record_t record;
    record.value       = value;
    record.start_edge  = start_edge;
    record.finish_edge = NEVER;
    if (descriptor_table)
      descriptor_history[index].push_back(record);
    else
      routing_history[index].push_back(record);
  endfunction

  // Close the newest record of an entry
  function automatic void table_write_end(input bit descriptor_table, input int index,
                                          input bit accepted, input longint finish_edge);
    int last;
    if (descriptor_table) begin
      last = descriptor_history[index].size() - 1;
      if (last < 1 || descriptor_history[index][last].finish_edge != NEVER)
        return;
      if (accepted)
        descriptor_history[index][last].finish_edge = finish_edge;
      else
        void'(descriptor_history[index].pop_back());
    end
    else begin
      last = routing_history[index].size() - 1;
      if (last < 1 || routing_history[index][last].finish_edge != NEVER)
        return;
      if (accepted)
        routing_history[index][last].finish_edge = finish_edge;
      else
        void'(routing_history[index].pop_back());
    end
  endfunction

  function automatic logic [127:0] table_current(input bit descriptor_table, input int index);
    if (descriptor_table)
      return descriptor_history[index][descriptor_history[index].size() - 1].value;
    return routing_history[index][routing_history[index].size() - 1].value;
  endfunction

  function automatic bit table_settled(input bit descriptor_table, input int index);
    if (descriptor_table)
      return descriptor_history[index][descriptor_history[index].size() - 1].finish_edge != NEVER;
    return routing_history[index][routing_history[index].size() - 1].finish_edge != NEVER;
  endfunction

  function automatic int descriptor_last_index(input int endpoint);
    return descriptor_history[endpoint].size() - 1;
  endfunction

  // Values an entry may show to a request between its two handshakes
  function automatic void table_candidates(input bit descriptor_table, input int index,
                                           input longint request_edge, input longint response_edge,
                                           ref logic [127:0] values[$]);
    table_record_t history[$];
    int first;
    values.delete();
    history = descriptor_table ? descriptor_history[index] : routing_history[index];
    first = 0;
    for (int position = 0; position < history.size(); position++)
      if (history[position].finish_edge < request_edge)
        first = position;
    values.push_back(history[first].value);
    for (int position = first + 1; position < history.size(); position++)
      if (history[position].start_edge <= response_edge)
        values.push_back(history[position].value);
  endfunction

  // Memory image
  function automatic void memory_set(input logic [51:0] address, input logic [63:0] value);
    memory_words[longint'(address >> 3)] = value;
  endfunction

  function automatic logic [63:0] memory_get(input logic [51:0] address);
    longint unsigned word = longint'(address >> 3);
    return memory_words.exists(word) ? memory_words[word] : 64'h0;
  endfunction

  // Change a word in traffic, keeping the old value visible to the checks
  function automatic void memory_change(input logic [51:0] address, input logic [63:0] value);
    memory_change_t change;
    change.word      = longint'(address >> 3);
    change.old_value = memory_get(address);
    change.new_value = value;
    memory_version++;
    change.version   = memory_version;
    memory_changes.push_back(change);
    memory_words[change.word] = value;
  endfunction

  function automatic logic [255:0] memory_block(input logic [51:0] address);
    logic [255:0] data;
    for (int lane = 0; lane < 4; lane++)
      data[64 * lane +: 64] = memory_get({address[51:5], 5'b0} + 52'(8 * lane));
    return data;
  endfunction

  function automatic logic [63:0] memory_value_at(input longint unsigned word, input int version);
    logic [63:0] value = memory_words.exists(word) ? memory_words[word] : 64'h0;
    for (int position = memory_changes.size() - 1; position >= 0; position--)
      if (memory_changes[position].word == word && memory_changes[position].version > version)
        value = memory_changes[position].old_value;
    return value;
  endfunction

  // Walk outcomes from memory versions low to high, each level read no earlier than the one above
  function automatic void walk_outcomes(input logic [39:0] base, input int depth, input logic [43:0] page,
                                        input int version_low, input int version_high,
                                        ref walk_result_t results[$]);
    walk_step_t      work[$];
    walk_step_t      step;
    walk_step_t      next;
    walk_result_t    result;
    longint unsigned word;
    logic [63:0]     values[$];
    int              versions[$];
    logic [8:0]      index;
    step.table_page = base;
    step.level      = depth - 1;
    step.version    = version_low;
    work.push_back(step);
    while (work.size() > 0) begin
      step  = work.pop_back();
      index = 9'(page >> (9 * step.level));
      word  = {step.table_page, 9'h0} + 64'(index);

      // Read error
      if (error_blocks.exists(word >> 2)) begin
        result.status    = STATUS_BUS_ERROR;
        result.real_page = '0;
        result.read      = 0;
        result.write     = 0;
        results.push_back(result);
        continue;
      end

      // Every value the word held in the range
      values.delete();
      versions.delete();
      values.push_back(memory_value_at(word, step.version));
      versions.push_back(step.version);
      foreach (memory_changes[position])
        if (memory_changes[position].word == word && memory_changes[position].version > step.version &&
            memory_changes[position].version <= version_high) begin
          values.push_back(memory_changes[position].new_value);
          versions.push_back(memory_changes[position].version);
        end

      foreach (values[choice]) begin
        if (!values[choice][0] && !values[choice][1]) begin
          result.status    = STATUS_TRANSLATION;
          result.real_page = '0;
          result.read      = 0;
          result.write     = 0;
          results.push_back(result);
        end
        else if (step.level == 0) begin
          result.status    = STATUS_OK;
          result.real_page = values[choice][51:12];
          result.read      = values[choice][0];
          result.write     = values[choice][1];
          results.push_back(result);
        end
        else begin
          next.table_page = values[choice][51:12];
          next.level      = step.level - 1;
          next.version    = versions[choice];
          work.push_back(next);
        end
      end
    end
  endfunction

  // Apply rules 2 to 7, returning 1 when they decide
  function automatic bit rules_decide(input request_t request, input descriptor_t descriptor,
                                      output logic [2:0] status, output logic [51:0] address);
    logic [12:0] extent;
    logic [23:0] offset;
    logic [63:0] moved;
    address = '0;
    status  = STATUS_OK;
    if (!descriptor_usable(descriptor)) begin
      status = STATUS_UNROUTED;
      return 1;
    end
    if (((request.rid ^ descriptor.key_rid) & ~descriptor.key_mask) != 16'h0) begin
      status = STATUS_ACCESS;
      return 1;
    end
    extent = 13'(request.addr[11:0]) + (request.len == 12'h0 ? 13'd4096 : 13'(request.len));
    if (extent > 13'd4096) begin
      status = STATUS_RANGE;
      return 1;
    end
    offset = request.addr[63:40] - descriptor.bypass_base;
    if (descriptor.bypass_enable && offset < 24'(descriptor.bypass_size)) begin
      moved   = request.addr - {descriptor.bypass_base, 40'h0};
      address = moved[51:0];
      return 1;
    end
    if (request.addr[63:56] != 8'h0) begin
      status = STATUS_RANGE;
      return 1;
    end
    if ((64'(request.addr[55:12]) >> (9 * descriptor.depth)) != 64'h0) begin
      status = STATUS_RANGE;
      return 1;
    end
    return 0;
  endfunction

  // Rules 8 to 10 for one walk result
  function automatic void rules_translate(input request_t request, input walk_result_t result,
                                          output logic [2:0] status, output logic [51:0] address);
    address = '0;
    status  = result.status;
    if (result.status != STATUS_OK)
      return;
    if (request.write ? !result.write : !result.read) begin
      status = STATUS_PERMISSION;
      return;
    end
    address = {result.real_page, request.addr[11:0]};
  endfunction

  function automatic int memory_floor(input int endpoint, input logic [43:0] page);
    longint unsigned key = {12'h0, endpoint[7:0], page};
    int floor = memory_floor_global;
    if (memory_floor_endpoint[endpoint] > floor)
      floor = memory_floor_endpoint[endpoint];
    if (memory_floor_page.exists(key) && memory_floor_page[key] > floor)
      floor = memory_floor_page[key];
    return floor;
  endfunction

  // Translations a response may carry for one endpoint and page
  function automatic void translations(input int endpoint, input logic [43:0] page, input longint response_edge,
                                       ref walk_result_t results[$]);
    descriptor_t descriptor;
    int          floor = memory_floor(endpoint, page);
    results.delete();
    for (int position = descriptor_floor[endpoint]; position < descriptor_history[endpoint].size(); position++) begin
      if (descriptor_history[endpoint][position].start_edge > response_edge)
        continue;
      descriptor = decode_descriptor(descriptor_history[endpoint][position].value);
      if (descriptor_usable(descriptor))
        walk_outcomes(descriptor.base, int'(descriptor.depth), page, floor, memory_version, results);
    end
  endfunction

  // Judge one response against every allowed outcome
  function automatic bit response_allowed(input request_t request, input longint request_edge,
                                          input longint response_edge, input logic [51:0] address,
                                          input logic [2:0] status, output string expected);
    logic [127:0] routing_values[$];
    logic [127:0] descriptor_values[$];
    walk_result_t results[$];
    descriptor_t  descriptor;
    logic [2:0]   expected_status;
    logic [51:0]  expected_address;
    int           endpoint;
    int           shown = 0;
    bit           found = 0;
    expected = "";

    table_candidates(0, int'(request.rid[15:8]), request_edge, response_edge, routing_values);
    foreach (routing_values[route]) begin
      if (!routing_values[route][0]) begin
        expected_status  = STATUS_UNROUTED;
        expected_address = '0;
        found |= (status == expected_status && address == expected_address);
        if (shown++ < 4)
          expected = {expected, $sformatf(" %s/%h", status_name(expected_status), expected_address)};
        continue;
      end
      endpoint = int'(routing_values[route][8:1]);
      table_candidates(1, endpoint, request_edge, response_edge, descriptor_values);
      foreach (descriptor_values[choice]) begin
        descriptor = decode_descriptor(descriptor_values[choice]);
        if (rules_decide(request, descriptor, expected_status, expected_address)) begin
          found |= (status == expected_status && address == expected_address);
          if (shown++ < 4)
            expected = {expected, $sformatf(" %s/%h", status_name(expected_status), expected_address)};
          continue;
        end
        translations(endpoint, request.addr[55:12], response_edge, results);
        foreach (results[walk]) begin
          rules_translate(request, results[walk], expected_status, expected_address);
          found |= (status == expected_status && address == expected_address);
          if (shown++ < 4)
            expected = {expected, $sformatf(" %s/%h", status_name(expected_status), expected_address)};
        end
      end
      if (found)
        break;
    end
    return found;
  endfunction

  // The single outcome when no table write, invalidation or memory change is open
  function automatic void predict(input request_t request, output logic [2:0] status, output logic [51:0] address);
    logic [127:0] routing;
    descriptor_t  descriptor;
    walk_result_t results[$];
    int           endpoint;
    routing = table_current(0, int'(request.rid[15:8]));
    address = '0;
    if (!routing[0]) begin
      status = STATUS_UNROUTED;
      return;
    end
    endpoint   = int'(routing[8:1]);
    descriptor = decode_descriptor(table_current(1, endpoint));
    if (rules_decide(request, descriptor, status, address))
      return;
    walk_outcomes(descriptor.base, int'(descriptor.depth), request.addr[55:12], memory_version, memory_version, results);
    rules_translate(request, results[0], status, address);
  endfunction

  // Register an invalidation at its B response
  function automatic void invalidation_started(input bit by_page, input int endpoint, input logic [43:0] page,
                                               input int version, input int descriptor_index);
    invalidation_t invalidation;
    invalidation.by_page          = by_page;
    invalidation.every_endpoint   = 0;
    invalidation.endpoint         = endpoint[7:0];
    invalidation.page             = page;
    invalidation.memory_version   = version;
    invalidation.descriptor_index = descriptor_index;
    invalidation.registered_edge  = edge_now;
    invalidations_open.push_back(invalidation);
  endfunction

  // Register an invalidation of every endpoint at its B response
  function automatic void invalidation_all_started(input int version);
    invalidation_t invalidation;
    invalidation.by_page          = 0;
    invalidation.every_endpoint   = 1;
    invalidation.endpoint         = '0;
    invalidation.page             = '0;
    invalidation.memory_version   = version;
    invalidation.descriptor_index = -1;
    invalidation.registered_edge  = edge_now;
    invalidations_open.push_back(invalidation);
  endfunction

  // Apply the invalidations when INV_BUSY reads 0
  function automatic void invalidations_clean(input longint read_address_edge);
    invalidation_t   kept[$];
    longint unsigned key;
    foreach (invalidations_open[position]) begin
      if (invalidations_open[position].registered_edge >= read_address_edge) begin
        kept.push_back(invalidations_open[position]);
        continue;
      end
      if (invalidations_open[position].every_endpoint) begin
        if (memory_floor_global < invalidations_open[position].memory_version)
          memory_floor_global = invalidations_open[position].memory_version;
      end
      else if (invalidations_open[position].by_page) begin
        key = {12'h0, invalidations_open[position].endpoint, invalidations_open[position].page};
        if (!memory_floor_page.exists(key) || memory_floor_page[key] < invalidations_open[position].memory_version)
          memory_floor_page[key] = invalidations_open[position].memory_version;
      end
      else if (memory_floor_endpoint[invalidations_open[position].endpoint] < invalidations_open[position].memory_version)
        memory_floor_endpoint[invalidations_open[position].endpoint] = invalidations_open[position].memory_version;
      if (invalidations_open[position].descriptor_index > descriptor_floor[invalidations_open[position].endpoint])
        descriptor_floor[invalidations_open[position].endpoint] = invalidations_open[position].descriptor_index;
    end
    invalidations_open = kept;
  endfunction

endpackage
