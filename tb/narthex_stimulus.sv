// Descriptor traffic for the testbench, pushed under the two software rules
package narthex_stimulus_pkg;

  import narthex_model_pkg::*;

  class planned_job;
    int ring;
    int ring_index;
    int slot;
    int preds;
    int depth;
  endclass

  // Jobs are planned ahead in push order. Successors are taken from the
  // planned jobs that follow, so every predecessor is pushed before its
  // successors, and a slot is named only once its previous occupant has
  // been read back from the completion queue.
  class traffic_generator;
    narthex_model model;
    prng random;
    planned_job plan[$];
    int planned[RINGS];
    int ring_order[$];
    bit draining;

    bit [RINGS-1:0] rings;
    int leaf_percent;
    int successors_min;
    int successors_max;
    int reach_min;
    int reach_max;
    int depth_limit;
    int spare_leaves;
    int deadline_min;
    int deadline_max;
    int short_deadline_percent;
    int short_deadline_min;
    int short_deadline_max;

    int pushed;
    int named;
    int max_depth;

    function new(narthex_model model_handle, prng random_source);
      model = model_handle;
      random = random_source;
      rings = 8'hFF;
      leaf_percent = 50;
      successors_min = 1;
      successors_max = 4;
      reach_min = 1;
      reach_max = 40;
      depth_limit = SLOTS;
      spare_leaves = 0;
      deadline_min = 300000;
      deadline_max = 300400;
      short_deadline_percent = 0;
      short_deadline_min = 5;
      short_deadline_max = 60;
      draining = 0;
      pushed = 0;
      named = 0;
      max_depth = 0;
      for (int r = 0; r < RINGS; r++) planned[r] = 0;
    endfunction

    // start planning after the descriptors already pushed into each ring
    function void start(int ring_pushed[RINGS]);
      plan.delete();
      ring_order.delete();
      for (int r = 0; r < RINGS; r++) planned[r] = ring_pushed[r];
      draining = 0;
      pushed = 0;
      named = 0;
      max_depth = 0;
      spare_leaves = 0;
    endfunction

    function bit idle();
      return plan.size() == 0;
    endfunction

    function int choose_ring();
      int ring;
      if (ring_order.size() == 0) begin
        for (int r = 0; r < RINGS; r++)
          if (rings[r]) ring_order.push_back(r);
        for (int i = ring_order.size() - 1; i > 0; i--) begin
          int j;
          int swap;
          j = random.range(0, i);
          swap = ring_order[i];
          ring_order[i] = ring_order[j];
          ring_order[j] = swap;
        end
      end
      ring = ring_order.pop_front();
      return ring;
    endfunction

    function void extend();
      planned_job entry;
      while (plan.size() < reach_max + 1) begin
        entry = new();
        entry.ring = choose_ring();
        entry.ring_index = planned[entry.ring]++;
        entry.slot = entry.ring * 64 + entry.ring_index % 64;
        entry.preds = 0;
        entry.depth = 0;
        plan.push_back(entry);
      end
    endfunction

    // Descriptor of the next job; once draining, no new successor is named
    // and the plan runs out.
    function bit [127:0] next(bit [23:0] now);
      planned_job head;
      planned_job candidate;
      int successors[$];
      int wanted;
      bit leaf;
      int tries;
      bit [23:0] deadline;
      bit [40:0] params;

      if (!draining) extend();
      head = plan.pop_front();
      wanted = 0;
      // A job with a chain of depth_limit jobs ahead of it is made a leaf, and
      // the next job that draws a leaf names successors in its place, so
      // the leaf share holds.
      if (!draining) begin
        leaf = random.chance(leaf_percent);
        if (!leaf && head.depth >= depth_limit) begin
          leaf = 1'b1;
          spare_leaves++;
        end else if (leaf && head.depth < depth_limit && spare_leaves > 0) begin
          leaf = 1'b0;
          spare_leaves--;
        end
        if (!leaf) wanted = random.range(successors_min, successors_max);
      end
      tries = 0;
      while (successors.size() < wanted && tries < 24) begin
        int index;
        bit taken;
        tries++;
        index = random.range(reach_min - 1, reach_max - 1);
        if (index >= plan.size()) continue;
        candidate = plan[index];
        if (candidate.preds >= 7) continue;
        taken = 0;
        foreach (successors[i])
          if (successors[i] == candidate.slot) taken = 1;
        if (taken) continue;
        if (!model.slot_reusable(candidate.ring, candidate.ring_index)) continue;
        successors.push_back(candidate.slot);
        candidate.preds++;
        if (candidate.depth < head.depth + 1) candidate.depth = head.depth + 1;
      end
      if (head.depth > max_depth) max_depth = head.depth;
      named += successors.size();

      if (random.chance(short_deadline_percent)) deadline = now + 24'(random.range(short_deadline_min, short_deadline_max));
      else deadline = now + 24'(random.range(deadline_min, deadline_max));
      params[31:0] = random.next();
      params[40:32] = 9'(random.next());
      pushed++;
      return pack_descriptor(head.ring, head.preds, successors, deadline, params);
    endfunction
  endclass

endpackage
