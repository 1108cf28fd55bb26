`timescale 1ns/1ps

package ptw_ref_model_pkg;

  import ptw_tb_pkg::*;

  // one content of a line or a root, valid in memory from start on and
  // acceptable in a reply presented before until (the ack of the next store)
  typedef struct {
    line_t data;
    longint start;
    longint superseded;
  } line_version_t;

  typedef struct {
    bit [31:0] page;
    longint start;
    longint superseded;
  } root_version_t;

  typedef struct {
    bit [3:0] context_id;
    bit [35:0] vpn;
    bit [3:0] access;
    longint accepted;
    int group;
  } miss_t;

  typedef struct {
    int level;
    bit [31:0] page;
  } step_t;

  class ptw_ref_model;

    line_version_t history[line_addr_t][$];
    int response[line_addr_t];
    root_version_t roots[16][$];
    miss_t outstanding[bit [19:0]];
    miss_t dropped[bit [19:0]];
    longint drop_cycle;

    function new();
      root_version_t initial_root;
      initial_root.page = 32'd0;
      initial_root.start = 0;
      initial_root.superseded = NEVER;
      for (int c = 0; c < 16; c++)
        roots[c].push_back(initial_root);
      drop_cycle = -1;
    endfunction

    // memory image
    function line_t line_now(line_addr_t address);
      if (history.exists(address))
        return history[address][history[address].size() - 1].data;
      return '0;
    endfunction

    function bit line_known(line_addr_t address);
      return history.exists(address);
    endfunction

    // content that no walk can have seen yet
    function void init_line(line_addr_t address, line_t data);
      line_version_t version;
      version.data = data;
      version.start = 0;
      version.superseded = NEVER;
      history.delete(address);
      history[address].push_back(version);
    endfunction

    // a host store: the new content is visible now, the old one stays acceptable until the snoop's ack
    function int store_line(line_addr_t address, line_t data, longint now);
      line_version_t version;
      if (!history.exists(address)) begin
        version.data = '0;
        version.start = 0;
        version.superseded = NEVER;
        history[address].push_back(version);
      end
      version.data = data;
      version.start = now;
      version.superseded = NEVER;
      history[address].push_back(version);
      return history[address].size() - 1;
    endfunction

    function void store_acked(line_addr_t address, int index, longint ack_cycle);
      line_version_t version;
      if (!history.exists(address) || index < 1 || index >= history[address].size())
        return;
      version = history[address][index - 1];
      if (version.superseded > ack_cycle)
        version.superseded = ack_cycle;
      history[address][index - 1] = version;
    endfunction

    function void set_response(line_addr_t address, int kind);
      response[address] = kind;
    endfunction

    function int response_of(line_addr_t address);
      if (response.exists(address))
        return response[address];
      return RESP_OKAY;
    endfunction

    // roots
    function bit [31:0] root_now(bit [3:0] context_id);
      return roots[context_id][roots[context_id].size() - 1].page;
    endfunction

    function int root_write(bit [3:0] context_id, bit [31:0] page, longint now);
      root_version_t version;
      version.page = page;
      version.start = now;
      version.superseded = NEVER;
      roots[context_id].push_back(version);
      return roots[context_id].size() - 1;
    endfunction

    function void root_written(bit [3:0] context_id, int index, longint done_cycle);
      root_version_t version;
      version = roots[context_id][index - 1];
      if (version.superseded > done_cycle)
        version.superseded = done_cycle;
      roots[context_id][index - 1] = version;
    endfunction

    // a core reset returns every root to its reset value and drops every miss
    function void core_reset(longint now);
      root_version_t version;
      for (int c = 0; c < 16; c++) begin
        version = roots[c][roots[c].size() - 1];
        if (version.superseded > now + 1)
          version.superseded = now + 1;
        roots[c][roots[c].size() - 1] = version;
        version.page = 32'd0;
        version.start = now + 1;
        version.superseded = NEVER;
        roots[c].push_back(version);
      end
      foreach (outstanding[tag])
        dropped[tag] = outstanding[tag];
      outstanding.delete();
      drop_cycle = now;
    endfunction

    // every outcome a walk can give from the versions acceptable at presentation
    function void outcomes(bit [3:0] context_id, bit [35:0] vpn, bit [3:0] access, longint presented,
                           bit latest_only, ref outcome_t found[$]);
      step_t work[$];
      step_t step;
      step_t next;
      bit [8:0] index;
      line_addr_t address;
      line_t data;
      bit [63:0] entry;
      outcome_t outcome;
      int first;
      int count;

      found.delete();
      first = latest_only ? roots[context_id].size() - 1 : 0;
      for (int i = first; i < roots[context_id].size(); i++)
        if (latest_only || (roots[context_id][i].start <= presented && roots[context_id][i].superseded > presented)) begin
          step.level = 0;
          step.page = roots[context_id][i].page;
          work.push_back(step);
        end

      while (work.size() > 0) begin
        step = work.pop_back();
        index = level_index(vpn, step.level);
        address = line_address(step.page, index);
        if (response_of(address) inside {RESP_SLVERR, RESP_DECERR, RESP_NOLAST}) begin
          outcome.result.status = STATUS_BUS_ERROR;
          outcome.result.permissions = 4'd0;
          outcome.result.ppn = 32'd0;
          outcome.lines = 3'(step.level + 1);
          found.push_back(outcome);
          continue;
        end
        count = history.exists(address) ? history[address].size() : 1;
        first = latest_only ? count - 1 : 0;
        for (int i = first; i < count; i++) begin
          if (history.exists(address)) begin
            if (!latest_only && !(history[address][i].start <= presented && history[address][i].superseded > presented))
              continue;
            data = history[address][i].data;
          end else
            data = '0;
          entry = entry_of(data, index[2:0]);
          outcome.lines = 3'(step.level + 1);
          if (!entry[0]) begin
            outcome.result.status = STATUS_NOT_PRESENT + 4'(step.level);
            outcome.result.permissions = 4'd0;
            outcome.result.ppn = 32'd0;
            found.push_back(outcome);
          end else if (step.level < 3) begin
            next.level = step.level + 1;
            next.page = entry[43:12];
            work.push_back(next);
          end else begin
            outcome.result.permissions = entry[4:1];
            outcome.result.ppn = entry[43:12];
            outcome.result.status = (access & ~entry[4:1]) != 4'd0 ? STATUS_PERMISSION : STATUS_OK;
            found.push_back(outcome);
          end
        end
      end
    endfunction

    function outcome_t outcome_now(bit [3:0] context_id, bit [35:0] vpn, bit [3:0] access);
      outcome_t found[$];
      outcomes(context_id, vpn, access, 0, 1'b1, found);
      return found[0];
    endfunction

    // the lines a walk reads with the present tables, L0 first
    function int path_lines(bit [3:0] context_id, bit [35:0] vpn, ref line_addr_t lines[$]);
      bit [31:0] page;
      bit [8:0] index;
      bit [63:0] entry;
      lines.delete();
      page = root_now(context_id);
      for (int level = 0; level < 4; level++) begin
        index = level_index(vpn, level);
        lines.push_back(line_address(page, index));
        entry = entry_of(line_now(line_address(page, index)), index[2:0]);
        if (!entry[0] || response_of(line_address(page, index)) inside {RESP_SLVERR, RESP_DECERR, RESP_NOLAST})
          break;
        page = entry[43:12];
      end
      return lines.size();
    endfunction

    // misses in flight
    function void accept(bit [19:0] tag, miss_t miss);
      outstanding[tag] = miss;
    endfunction

    function bit tag_busy(bit [19:0] tag);
      return outstanding.exists(tag) || dropped.exists(tag);
    endfunction

  endclass

endpackage
