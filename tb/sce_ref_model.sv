// Sorrento-CE reference model
`timescale 1ns/100fs

package sce_ref_pkg;

  import sce_tb_pkg::*;

  // one assembly job as firmware posted it
  class sce_job;
    int        id;
    int        state;
    int        prior_state;
    bit        settled;
    bit        engine_may_run;
    bit        planned;
    bit [27:0] target;
    bit [27:0] free_frame;
    bit [27:0] source [512];
    int        slot_content [512];
    bit [11:0] pages [$];
    int        moves;
    int        inner_cycles;
    bit [27:0] located [bit [11:0]];
    bit [27:0] leftover;
    int        rereads;
    longint    start_cycle;
    longint    done_cycle;

    function new(int job);
      id = job;
      state = ST_FREE;
      prior_state = ST_FREE;
      settled = 1;
      engine_may_run = 0;
      planned = 0;
      moves = 0;
      inner_cycles = 0;
      rereads = 0;
      start_cycle = 0;
      done_cycle = 0;
    endfunction

    // begin a state change whose cycle of effect is not known
    function void begin_change(int next);
      prior_state = state;
      state = next;
      settled = 0;
    endfunction

    function void settle();
      prior_state = state;
      settled = 1;
    endfunction

    function bit in_target(bit [27:0] frame);
      return frame[27:9] == target[27:9];
    endfunction
  endclass

  // expected answer of one header
  typedef struct {
    bit        window;
    int        job;
    bit [11:0] page;
    bit [5:0]  line;
    bit        allow_pass;
    bit        allow_error;
    bit        allow_rewrite;
    bit        exact;
    bit [27:0] exact_frame;
  } header_expect_t;

  class sce_ref_model;
    sce_job      jobs [4];
    bit [511:0]  logical [bit [17:0]];
    int unsigned version [bit [17:0]];
    int          line_busy [bit [17:0]];
    int          frame_job [bit [27:0]];
    bit          window_enable;
    bit [15:0]   window_base;
    bit          prior_window_enable;
    bit [15:0]   prior_window_base;
    bit          window_settled;
    bit [27:0]   next_target;
    longint      reads_checked;
    longint      writes_applied;
    int          data_errors;

    function new();
      for (int j = 0; j < 4; j++)
        jobs[j] = new(j);
      window_enable = 0;
      window_base = 0;
      prior_window_enable = 0;
      prior_window_base = 0;
      window_settled = 1;
      next_target = 28'h008_0000;
      reads_checked = 0;
      writes_applied = 0;
      data_errors = 0;
    endfunction

    // window register
    function void begin_window(bit [15:0] base, bit enable);
      prior_window_enable = window_enable;
      prior_window_base = window_base;
      window_enable = enable;
      window_base = base;
      window_settled = 0;
    endfunction

    function void settle_window();
      prior_window_enable = window_enable;
      prior_window_base = window_base;
      window_settled = 1;
    endfunction

    function bit [39:0] window_address(bit [11:0] page, bit [5:0] line);
      return {window_base, page, line, 6'd0};
    endfunction

    // clear every job and the window at power-on reset
    function void power_on_reset();
      for (int j = 0; j < 4; j++)
        jobs[j].begin_change(ST_FREE);
      begin_window(0, 0);
    endfunction

    // frame allocation
    function bit [27:0] fresh_frame();
      bit [27:0] frame;
      do
        frame = 28'h020_0000 + 28'(rng_below(28'h010_0000));
      while (frame_job.exists(frame));
      return frame;
    endfunction

    function bit [27:0] fresh_target();
      bit [27:0] frame;
      frame = next_target;
      next_target = next_target + 28'h000_0400;
      return frame;
    endfunction

    // shuffle with the bench generator, so that a seed gives one plan in every simulator
    function void shuffle(ref int items [$]);
      int other;
      int swap;
      for (int k = items.size() - 1; k > 0; k--) begin
        other = rng_below(k + 1);
        swap = items[k];
        items[k] = items[other];
        items[other] = swap;
      end
    endfunction

    // Lay out a job: pairs swap neighbouring slots as in the j XOR 1 permutation,
    // each cycle and path is a rotation inside the target, outside subpages come
    // from fresh frames, and every other subpage is already in place.
    function void plan_job(int j, int outside, int pairs, int cycle_lengths[$], int path_lengths[$]);
      sce_job    job;
      int        pair_order [$];
      int        free_slots [$];
      bit        used [512];
      int        group [$];
      int        slot;

      job = new(j);
      jobs[j] = job;
      job.planned = 1;
      job.target = fresh_target();
      job.free_frame = fresh_frame();
      frame_job[job.free_frame] = j;
      for (int s = 0; s < 512; s++) begin
        job.source[s] = job.target + 28'(s);
        job.slot_content[s] = s;
        frame_job[job.target + 28'(s)] = j;
        used[s] = 0;
      end

      // swap pairs
      for (int m = 0; m < 256; m++)
        pair_order.push_back(m);
      shuffle(pair_order);
      for (int p = 0; p < pairs; p++) begin
        int a;
        int b;
        a = 2 * pair_order[p];
        b = a + 1;
        job.source[a] = job.target + 28'(b);
        job.source[b] = job.target + 28'(a);
        job.slot_content[b] = a;
        job.slot_content[a] = b;
        used[a] = 1;
        used[b] = 1;
      end
      for (int s = 0; s < 512; s++)
        if (!used[s])
          free_slots.push_back(s);
      shuffle(free_slots);

      // rotate cycles inside the target
      foreach (cycle_lengths[c]) begin
        group.delete();
        for (int k = 0; k < cycle_lengths[c]; k++)
          group.push_back(free_slots.pop_front());
        for (int k = 0; k < group.size(); k++) begin
          int next;
          next = group[(k + 1) % group.size()];
          job.source[group[k]] = job.target + 28'(next);
          job.slot_content[next] = group[k];
        end
        if ($test$plusargs("show_plan"))
          $display("plan: job %0d cycle of subpages %p, each in the slot of the next", j, group);
      end

      // lay paths that start outside and end at a displaced occupant
      foreach (path_lengths[c]) begin
        group.delete();
        for (int k = 0; k < path_lengths[c]; k++)
          group.push_back(free_slots.pop_front());
        job.source[group[0]] = fresh_frame();
        frame_job[job.source[group[0]]] = j;
        for (int k = 1; k < group.size(); k++) begin
          job.source[group[k]] = job.target + 28'(group[k-1]);
          job.slot_content[group[k-1]] = group[k];
        end
        job.slot_content[group[group.size()-1]] = -1;
        if ($test$plusargs("show_plan"))
          $display("plan: job %0d path of subpages %p, the first from outside", j, group);
      end

      // take subpages from outside the target
      for (int k = 0; k < outside; k++) begin
        slot = free_slots.pop_front();
        job.source[slot] = fresh_frame();
        frame_job[job.source[slot]] = j;
        job.slot_content[slot] = -1;
      end

      // list the pages and count the moves
      job.moves = pairs + cycle_lengths.size();
      job.inner_cycles = pairs + cycle_lengths.size();
      for (int s = 0; s < 512; s++) begin
        job.pages.push_back(page_id(j, 0, s));
        if (job.source[s] != job.target + 28'(s))
          job.moves++;
        if (job.slot_content[s] < 0) begin
          job.pages.push_back(page_id(j, 1, s));
          job.moves++;
        end
      end
    endfunction

    // plan the j XOR 1 permutation over the whole target
    function void plan_swap_job(int j);
      int none [$];
      plan_job(j, 0, 256, none, none);
    endfunction

    // Lay out a job at a given target and free frame with given cycles inside the target.
    // The slots of each cycle follow one another in slots, and subpage slots[k] starts in
    // the slot of the next subpage of its cycle.
    function void plan_cycle_job(int j, bit [27:0] target, bit [27:0] free_frame, int slots [$], int lengths [$]);
      sce_job job;
      int     first;
      int     length;

      job = new(j);
      jobs[j] = job;
      job.planned = 1;
      job.target = target;
      job.free_frame = free_frame;
      frame_job[free_frame] = j;
      for (int s = 0; s < 512; s++) begin
        job.source[s] = target + 28'(s);
        job.slot_content[s] = s;
        frame_job[target + 28'(s)] = j;
      end

      // rotate each cycle
      first = 0;
      foreach (lengths[c]) begin
        length = lengths[c];
        for (int k = 0; k < length; k++) begin
          int next;
          next = slots[first + (k + 1) % length];
          job.source[slots[first + k]] = target + 28'(next);
          job.slot_content[next] = slots[first + k];
        end
        first += length;
      end

      // list the pages and count the moves
      job.moves = lengths.size();
      job.inner_cycles = lengths.size();
      for (int s = 0; s < 512; s++) begin
        job.pages.push_back(page_id(j, 0, s));
        if (job.source[s] != target + 28'(s))
          job.moves++;
      end
    endfunction

    // fill the sources, the occupants and the logical pages
    function void load_memory(int j);
      sce_job    job;
      bit [11:0] page;
      bit [511:0] data;
      job = jobs[j];
      for (int s = 0; s < 512; s++) begin
        page = page_id(j, 0, s);
        for (int l = 0; l < 64; l++) begin
          data = line_pattern(page, 6'(l), 0);
          mem_write({job.source[s], 6'(l)}, data);
          logical[line_key(page, 6'(l))] = data;
          version[line_key(page, 6'(l))] = 0;
        end
        if (job.slot_content[s] < 0) begin
          page = page_id(j, 1, s);
          for (int l = 0; l < 64; l++) begin
            data = line_pattern(page, 6'(l), 0);
            mem_write({job.target + 28'(s), 6'(l)}, data);
            logical[line_key(page, 6'(l))] = data;
            version[line_key(page, 6'(l))] = 0;
          end
        end
      end
    endfunction

    function bit page_has_data(bit [11:0] page);
      return logical.exists(line_key(page, 0));
    endfunction

    // predict the answer to a header taken now
    function header_expect_t classify(bit [39:0] address);
      header_expect_t result;
      bit     in_window [2];
      int     states [2];
      int     n_windows;
      int     n_states;
      sce_job job;

      result.window = 0;
      result.job = address[23:22];
      result.page = address[23:12];
      result.line = address[11:6];
      result.allow_pass = 0;
      result.allow_error = 0;
      result.allow_rewrite = 0;
      result.exact = 0;
      result.exact_frame = 0;

      in_window[0] = window_enable && address[39:24] == window_base;
      in_window[1] = prior_window_enable && address[39:24] == prior_window_base;
      n_windows = window_settled ? 1 : 2;
      job = jobs[result.job];
      states[0] = job.state;
      states[1] = job.prior_state;
      n_states = job.settled ? 1 : 2;

      for (int w = 0; w < n_windows; w++) begin
        if (!in_window[w]) begin
          result.allow_pass = 1;
        end else begin
          result.window = 1;
          for (int k = 0; k < n_states; k++)
            if (states[k] == ST_ACTIVE || states[k] == ST_DONE)
              result.allow_rewrite = 1;
            else
              result.allow_error = 1;
        end
      end

      // expect a settled job in DONE to answer from its table
      if (result.allow_rewrite && job.settled && window_settled && job.state == ST_DONE) begin
        if (job.located.exists(result.page)) begin
          result.exact = 1;
          result.exact_frame = job.located[result.page];
        end
      end
      return result;
    endfunction

    function bit frame_of_job(bit [27:0] frame, int j);
      return frame_job.exists(frame) && frame_job[frame] == j;
    endfunction

    function bit engine_frame_ok(bit [27:0] frame);
      if (!frame_job.exists(frame))
        return 0;
      return jobs[frame_job[frame]].engine_may_run;
    endfunction

    // host line ownership
    function bit busy(bit [11:0] page, bit [5:0] line);
      return line_busy.exists(line_key(page, line));
    endfunction

    function void claim(bit [11:0] page, bit [5:0] line);
      bit [17:0] key;
      key = line_key(page, line);
      if (line_busy.exists(key))
        line_busy[key] = line_busy[key] + 1;
      else
        line_busy[key] = 1;
    endfunction

    function void release_line(bit [11:0] page, bit [5:0] line);
      bit [17:0] key;
      key = line_key(page, line);
      if (!line_busy.exists(key))
        return;
      if (line_busy[key] > 1)
        line_busy[key] = line_busy[key] - 1;
      else
        line_busy.delete(key);
    endfunction

    // check a host read at its acceptance
    function void check_read(bit [11:0] page, bit [5:0] line, bit [33:0] address, string what);
      bit [17:0]  key;
      bit [511:0] got;
      bit [11:0]  got_page;
      bit [5:0]   got_line;
      key = line_key(page, line);
      if (!logical.exists(key))
        return;
      reads_checked++;
      got = mem_read(address);
      if (got != logical[key]) begin
        data_errors++;
        if (decode_line(got[255:0], got_page, got_line))
          fail($sformatf("%s of %s line %0d at frame %h reads %s line %0d version %0d, expected version %0d",
                         what, page_name(page), line, address[33:6], page_name(got_page), got_line,
                         got[63:32], logical[key][63:32]));
        else
          fail($sformatf("%s of %s line %0d at frame %h reads data that no page holds",
                         what, page_name(page), line, address[33:6]));
      end
    endfunction

    // apply a host write at its acceptance
    function void host_write(bit [11:0] page, bit [5:0] line, bit [33:0] address, bit partial);
      bit [17:0]  key;
      bit [511:0] data;
      bit [511:0] old;
      key = line_key(page, line);
      if (!logical.exists(key))
        return;
      if (partial)
        check_read(page, line, address, "partial RwD");
      version[key] = version[key] + 1;
      data = line_pattern(page, line, version[key]);
      if (partial) begin
        old = mem_read(address);
        mem_write(address, {data[511:256], old[255:0]});
        logical[key] = {data[511:256], logical[key][255:0]};
      end else begin
        mem_write(address, data);
        logical[key] = data;
      end
      writes_applied++;
    endfunction

    // record where a window sweep found a page
    function void note_location(bit [11:0] page, bit [27:0] frame);
      jobs[page[11:10]].located[page] = frame;
    endfunction

    // describe where a page started, for failure reports
    function string origin(int j, bit [11:0] page);
      sce_job job;
      bit [27:0] source;
      job = jobs[j];
      if (page[9])
        return $sformatf("it started in slot %0d", page[8:0]);
      source = job.source[page[8:0]];
      if (source == job.target + 28'(page[8:0]))
        return "it started in place";
      if (job.in_target(source))
        return $sformatf("it started in slot %0d", source[8:0]);
      return $sformatf("it started outside the target at frame %h", source);
    endfunction

    // compare every page of a job with the frame the window gave for it
    function void check_layout(int j, bit complete);
      sce_job    job;
      bit [11:0] owner [bit [27:0]];
      bit [27:0] frame;
      bit [11:0] page;
      int        bad_lines;
      int        reported;

      job = jobs[j];
      reported = 0;
      foreach (job.pages[p]) begin
        page = job.pages[p];
        if (!job.located.exists(page)) begin
          fail($sformatf("%s was not located through the window", page_name(page)));
          continue;
        end
        frame = job.located[page];
        if (owner.exists(frame))
          fail($sformatf("%s and %s share frame %h", page_name(page), page_name(owner[frame]), frame));
        owner[frame] = page;
        if (!frame_of_job(frame, j))
          fail($sformatf("%s is at frame %h, which is not a frame of job %0d", page_name(page), frame, j));
        bad_lines = 0;
        for (int l = 0; l < 64; l++)
          if (mem_read({frame, 6'(l)}) != logical[line_key(page, 6'(l))])
            bad_lines++;
        if (bad_lines != 0 && reported < 8) begin
          reported++;
          fail($sformatf("%s at frame %h has %0d stale line(s); %s", page_name(page), frame, bad_lines,
                         origin(j, page)));
        end
        if (complete) begin
          if (!page[9] && frame != job.target + 28'(page[8:0]))
            fail($sformatf("%s ends at frame %h, not in its target slot", page_name(page), frame));
          if (page[9] && job.in_target(frame))
            fail($sformatf("%s ends at frame %h inside the target", page_name(page), frame));
        end
      end

      if (complete) begin
        if (job.in_target(job.leftover))
          fail($sformatf("job %0d leftover frame %h lies in the target", j, job.leftover));
        if (owner.exists(job.leftover))
          fail($sformatf("job %0d leftover frame %h holds %s", j, job.leftover, page_name(owner[job.leftover])));
        if (!frame_of_job(job.leftover, j))
          fail($sformatf("job %0d leftover frame %h is not one of its frames", j, job.leftover));
      end
    endfunction
  endclass

  sce_ref_model model;

endpackage
