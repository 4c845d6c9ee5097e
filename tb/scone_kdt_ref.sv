// Scone-KDT reference model

package scone_kdt_ref_pkg;

  import scone_pkg::*;

  class scone_kdt_ref;

    // Tree contents
    int count;
    int coord [MAX_NODES][DIMS];
    int parent_field [MAX_NODES];
    int depth [MAX_NODES];
    int left [MAX_NODES];
    int right [MAX_NODES];
    bit left_valid [MAX_NODES];
    bit right_valid [MAX_NODES];

    // Search scratch
    int stack_node [$];
    longint stack_bound [$];

    function new();
      count = 0;
      for (int n = 0; n < MAX_NODES; n++) begin
        left_valid[n] = 0;
        right_valid[n] = 0;
        left[n] = 0;
        right[n] = 0;
        depth[n] = 0;
        parent_field[n] = 0;
        for (int d = 0; d < DIMS; d++)
          coord[n][d] = 0;
      end
    endfunction

    // Each insert rewrites every field of its node, so a clear only resets
    // the count
    function void clear();
      count = 0;
    endfunction

    // Decode a request's coordinate
    static function int request_coord(logic [REQ_BITS-1:0] request, int d);
      logic signed [COORD_BITS-1:0] value;
      value = request[REQ_COORD_LSB + COORD_BITS*d +: COORD_BITS];
      return int'(value);
    endfunction

    function longint distance(int node, int query [DIMS]);
      longint sum;
      longint diff;
      sum = 0;
      for (int d = 0; d < DIMS; d++) begin
        diff = longint'(query[d]) - longint'(coord[node][d]);
        sum += diff * diff;
      end
      return sum;
    endfunction

    static function logic [RES_BITS-1:0] make_result(logic [TAG_BITS-1:0] tag, int node,
                                                     longint squared, bit last);
      logic [RES_BITS-1:0] result;
      result = '0;
      result[RES_TAG_LSB +: TAG_BITS] = tag;
      result[RES_NODE_LSB +: NODE_ID_BITS] = NODE_ID_BITS'(node);
      result[RES_DIST_LSB +: DIST_BITS] = DIST_BITS'(squared);
      result[0] = last;
      return result;
    endfunction

    // Nearest by brute force, ties to the lower node id
    function void nearest_exact(int query [DIMS], output int best_node, output longint best_dist);
      longint squared;
      best_node = 0;
      best_dist = longint'(NO_POINT);
      for (int n = 0; n < count; n++) begin
        squared = distance(n, query);
        if (squared < best_dist) begin
          best_dist = squared;
          best_node = n;
        end
      end
    endfunction

    // Depth-first search, near child first, far child pushed with diff^2.
    // With radius set the limit is fixed and hits are collected in visit
    // order; without it the limit is the running best.
    function int search(int query [DIMS], bit radius, longint radius_sq,
                        output int hits [$], output longint hit_dist [$],
                        output int best_node, output longint best_dist);
      int visits;
      int node;
      int near_child;
      int far_child;
      bit near_valid;
      bit far_valid;
      longint squared;
      longint diff;
      longint limit;
      bit found;

      hits.delete();
      hit_dist.delete();
      stack_node.delete();
      stack_bound.delete();
      best_node = 0;
      best_dist = longint'(NO_POINT);
      visits = 0;
      if (count == 0)
        return 0;

      node = 0;
      forever begin
        visits++;
        squared = distance(node, query);
        if (radius) begin
          if (squared <= radius_sq) begin
            hits.push_back(node);
            hit_dist.push_back(squared);
          end
        end else if (squared < best_dist || (squared == best_dist && node < best_node)) begin
          best_dist = squared;
          best_node = node;
        end
        limit = radius ? radius_sq : best_dist;

        // Pick near and far by the split dimension of this node
        diff = longint'(query[depth[node] % DIMS]) - longint'(coord[node][depth[node] % DIMS]);
        if (diff < 0) begin
          near_valid = left_valid[node];
          near_child = left[node];
          far_valid = right_valid[node];
          far_child = right[node];
        end else begin
          near_valid = right_valid[node];
          near_child = right[node];
          far_valid = left_valid[node];
          far_child = left[node];
        end
        if (far_valid) begin
          stack_node.push_back(far_child);
          stack_bound.push_back(diff * diff);
        end

        if (near_valid) begin
          node = near_child;
        end else begin
          found = 0;
          while (!found && stack_node.size() > 0) begin
            node = stack_node.pop_back();
            squared = stack_bound.pop_back();
            if (squared <= limit)
              found = 1;
          end
          if (!found)
            return visits;
        end
      end
    endfunction

    // Radius search profile for visit bounds. A far child with bound b is
    // visited exactly when b <= r2. An engine that keeps the magnitude of
    // diff to its leading one and three more bits holds a stored square
    // above 64/81 of b, so it may also visit one with 64 b < 81 r2 (gray).
    // Band children, from 81/64 r2 to 4/3 r2, lie just beyond that.
    function int radius_profile(int query [DIMS], longint radius_sq, output int gray, output int band);
      int visits;
      int node;
      int near_child;
      int far_child;
      bit near_valid;
      bit far_valid;
      longint diff;
      longint bound;
      bit found;

      stack_node.delete();
      stack_bound.delete();
      gray = 0;
      band = 0;
      visits = 0;
      if (count == 0)
        return 0;

      node = 0;
      forever begin
        visits++;
        diff = longint'(query[depth[node] % DIMS]) - longint'(coord[node][depth[node] % DIMS]);
        if (diff < 0) begin
          near_valid = left_valid[node];
          near_child = left[node];
          far_valid = right_valid[node];
          far_child = right[node];
        end else begin
          near_valid = right_valid[node];
          near_child = right[node];
          far_valid = left_valid[node];
          far_child = left[node];
        end

        // Classify the far child against the radius
        if (far_valid) begin
          bound = diff * diff;
          if (bound <= radius_sq) begin
            stack_node.push_back(far_child);
            stack_bound.push_back(bound);
          end else if (64 * bound < 81 * radius_sq) begin
            gray++;
          end else if (3 * bound <= 4 * radius_sq) begin
            band++;
          end
        end

        if (near_valid) begin
          node = near_child;
        end else begin
          found = 0;
          if (stack_node.size() > 0) begin
            node = stack_node.pop_back();
            void'(stack_bound.pop_back());
            found = 1;
          end
          if (!found)
            return visits;
        end
      end
    endfunction

    // Limit code: the leading one's position plus one, then the three bits
    // below it
    static function int limit_code(longint value);
      int lead;
      if (value <= 0)
        return 0;
      lead = 0;
      while ((value >> (lead + 1)) != 0)
        lead++;
      return ((lead + 1) << 3) | int'(((value << 3) >> lead) & 7);
    endfunction

    // Bound code of |diff|: (32 + f)^2 x 2^(2k - 10) rounded down onto the
    // grid, with the leading one of |diff| at bit k and the five bits below it f
    static function int bound_code(longint magnitude);
      int lead;
      longint top;
      if (magnitude <= 0)
        return 0;
      lead = 0;
      while ((magnitude >> (lead + 1)) != 0)
        lead++;
      top = 32 + (((magnitude << 5) >> lead) & 31);
      return limit_code(top * top) - 8 * (10 - 2 * lead);
    endfunction

    static function longint code_value(int code);
      if (code < 8)
        return 0;
      return (longint'(8 + (code & 7)) << ((code >> 3) - 1)) >> 3;
    endfunction

    // Visits of a nearest query by the engine's pruning rule, for a context
    // whose grants follow each other by four or five cycles. Each decision in
    // the select cycle of visit i takes the best distance of visits 1 to
    // i - 2: a far child is kept when its bound code does not exceed that
    // limit's code, a pop skips entries above it, and a popped or far node
    // whose expanded bound exceeds that exact limit has both children dropped.
    function int nearest_visits(int query [DIMS]);
      int visits;
      int node;
      int dim;
      int near_child;
      int far_child;
      bit near_valid;
      bit far_valid;
      int far_code;
      int node_code;
      int entry_node [$];
      int entry_code [$];
      longint best_after [$];
      longint limit;
      longint diff;
      bit found;

      if (count == 0)
        return 0;
      best_after.push_back(longint'(NO_POINT));
      visits = 0;
      node = 0;
      node_code = 0;
      forever begin
        visits++;
        limit = visits >= 2 ? best_after[visits - 2] : longint'(NO_POINT);
        best_after.push_back(distance(node, query) < best_after[visits - 1] ?
                             distance(node, query) : best_after[visits - 1]);

        // Near and far child, both dropped when the node's own bound is past the limit
        dim = depth[node] % DIMS;
        diff = longint'(query[dim]) - longint'(coord[node][dim]);
        if (diff < 0) begin
          near_valid = left_valid[node];
          near_child = left[node];
          far_valid = right_valid[node];
          far_child = right[node];
        end else begin
          near_valid = right_valid[node];
          near_child = right[node];
          far_valid = left_valid[node];
          far_child = left[node];
        end
        if (code_value(node_code) > limit) begin
          near_valid = 0;
          far_valid = 0;
        end
        far_code = bound_code(diff < 0 ? -diff : diff);
        if (far_code > limit_code(limit))
          far_valid = 0;

        // Next node: near child, else far child, else the top live entry
        if (near_valid) begin
          if (far_valid) begin
            entry_node.push_back(far_child);
            entry_code.push_back(far_code);
          end
          node = near_child;
          node_code = 0;
        end else if (far_valid) begin
          node = far_child;
          node_code = far_code;
        end else begin
          found = 0;
          while (!found && entry_node.size() > 0) begin
            node = entry_node.pop_back();
            node_code = entry_code.pop_back();
            found = node_code <= limit_code(limit);
          end
          if (!found)
            return visits;
        end
      end
    endfunction

    // Insert by descent from the root; returns the status code
    function int insert(int point [DIMS], int parent, output int node, output int visits);
      int current;
      int dim;
      int new_depth;
      bit go_left;

      node = 0;
      visits = 0;
      if (count == MAX_NODES)
        return int'(STATUS_FULL);
      if (count > 0 && parent >= count)
        return int'(STATUS_PARENT);

      new_depth = 0;
      current = 0;
      go_left = 0;
      if (count > 0) begin
        forever begin
          visits++;
          dim = depth[current] % DIMS;
          go_left = (point[dim] - coord[current][dim]) < 0;
          if (go_left && left_valid[current])
            current = left[current];
          else if (!go_left && right_valid[current])
            current = right[current];
          else
            break;
        end
        new_depth = depth[current] + 1;
        if (new_depth > MAX_DEPTH)
          return int'(STATUS_DEPTH);
      end

      // Attach the new node
      node = count;
      for (int d = 0; d < DIMS; d++)
        coord[node][d] = point[d];
      parent_field[node] = parent;
      depth[node] = new_depth;
      left_valid[node] = 0;
      right_valid[node] = 0;
      if (count > 0) begin
        if (go_left) begin
          left[current] = node;
          left_valid[current] = 1;
        end else begin
          right[current] = node;
          right_valid[current] = 1;
        end
      end
      count++;
      return int'(STATUS_INSERTED);
    endfunction

    // Apply one accepted request; results in output order, visits of the search
    function void apply(logic [REQ_BITS-1:0] request, output logic [RES_BITS-1:0] results [$],
                        output int visits);
      logic [1:0] op;
      logic [TAG_BITS-1:0] tag;
      int query [DIMS];
      longint radius_sq;
      int hits [$];
      longint hit_dist [$];
      int best_node;
      longint best_dist;
      int exact_node;
      longint exact_dist;
      int node;
      int status;

      results.delete();
      visits = 0;
      op = request[REQ_OP_LSB +: 2];
      tag = request[REQ_TAG_LSB +: TAG_BITS];
      for (int d = 0; d < DIMS; d++)
        query[d] = request_coord(request, d);
      radius_sq = longint'(request[REQ_ARG_LSB +: DIST_BITS]);

      case (op)
        OP_NEAREST: begin
          visits = search(query, 0, 0, hits, hit_dist, best_node, best_dist);
          nearest_exact(query, exact_node, exact_dist);
          if (exact_node != best_node || exact_dist != best_dist)
            $error("reference search and brute force disagree: %0d/%0d against %0d/%0d",
                   best_node, best_dist, exact_node, exact_dist);
          results.push_back(make_result(tag, exact_node, exact_dist, 1));
        end
        OP_RADIUS: begin
          visits = search(query, 1, radius_sq, hits, hit_dist, best_node, best_dist);
          if (hits.size() == 0)
            results.push_back(make_result(tag, 0, longint'(NO_POINT), 1));
          foreach (hits[i])
            results.push_back(make_result(tag, hits[i], hit_dist[i], i == hits.size() - 1));
        end
        OP_INSERT: begin
          status = insert(query, int'(request[REQ_PARENT_LSB +: NODE_ID_BITS]), node, visits);
          results.push_back(make_result(tag, node, longint'(status), 1));
        end
        default: begin
          results.push_back(make_result(tag, 0, longint'(STATUS_RESERVED), 1));
        end
      endcase
    endfunction

    // Memory words as a node read returns them
    function logic [NODE_WORD_BITS-1:0] node_word(int node);
      logic [NODE_WORD_BITS-1:0] word;
      word = '0;
      word[NODE_DIM_LSB +: DIM_BITS] = DIM_BITS'(depth[node] % DIMS);
      if (left_valid[node])
        word[NODE_LEFT_LSB +: NODE_ID_BITS] = NODE_ID_BITS'(left[node]);
      if (right_valid[node])
        word[NODE_RIGHT_LSB +: NODE_ID_BITS] = NODE_ID_BITS'(right[node]);
      word[NODE_LEFT_VALID] = left_valid[node];
      word[NODE_RIGHT_VALID] = right_valid[node];
      word[NODE_VALID] = 1;
      return word;
    endfunction

    function logic [POINT_WORD_BITS-1:0] point_word(int node);
      logic [POINT_WORD_BITS-1:0] word;
      word = '0;
      for (int d = 0; d < DIMS; d++)
        word[COORD_BITS*d +: COORD_BITS] = COORD_BITS'(coord[node][d]);
      word[POINT_PARENT_LSB +: NODE_ID_BITS] = NODE_ID_BITS'(parent_field[node]);
      return word;
    endfunction

  endclass

endpackage
