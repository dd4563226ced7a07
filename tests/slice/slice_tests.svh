// Test cases of the slice testbench, run in order on one reset

localparam int SWEEP_EXPECTED = 132;
localparam logic [31:0] FAR = 32'd100000;

lane_t lanes [$];
result_t results [$];
int rows [$];
int slots [$];

task automatic wait_handles(input int row, input int n);
  int limit = cycle + 200;
  while (handle_count(row) < n && cycle < limit) tick();
  check(handle_count(row) == n, $sformatf("ray %0d has %0d handles, expected %0d", row, handle_count(row), n));
endtask

task automatic wait_hit(input int row);
  int limit = cycle + 200;
  while (find_hit(row) < 0 && cycle < limit) tick();
  check(find_hit(row) >= 0, $sformatf("ray %0d sends its hit", row));
endtask

task automatic expect_hit(input int row, input bit found, input bit terminated, input logic [31:0] distance, input int prim, input int inst);
  int i;
  wait_hit(row);
  i = find_hit(row);
  if (i >= 0) begin
    check(hits[i].found == found, $sformatf("ray %0d hit found %0d", row, hits[i].found));
    check(hits[i].terminated == terminated, $sformatf("ray %0d hit terminated %0d", row, hits[i].terminated));
    check(hits[i].distance == distance, $sformatf("ray %0d hit distance %0d, expected %0d", row, hits[i].distance, distance));
    check(hits[i].prim == prim, $sformatf("ray %0d hit primitive %0d, expected %0d", row, hits[i].prim, prim));
    check(hits[i].inst == inst, $sformatf("ray %0d hit instance %0d, expected %0d", row, hits[i].inst, inst));
  end
endtask

task automatic expect_state(input int row, input int slot, input int state, input string what);
  check(slot_state(row, slot) == state, $sformatf("%s: ray %0d slot %0d state %0d, expected %0d", what, row, slot, slot_state(row, slot), state));
endtask

task automatic end_ray(input int row);
  lanes = {};
  lanes.push_back(ray_end(row));
  send_lanes(lanes);
endtask

// open, three inserts, gathers, an accept that culls, a drop, an ignore, the end
task automatic test_basic();
  int s100;
  int s200;
  int s300;
  int n;
  int request_at;
  open_ray(1, FAR);
  lanes = {};
  lanes.push_back(candidate(1, 300, 11, 21, 2));
  lanes.push_back(candidate(1, 100, 12, 22, 3));
  lanes.push_back(candidate(1, 200, 13, 23, 1));
  send_lanes(lanes);
  wait_handles(1, 3);
  settle();
  s300 = slot_of(1, 0);
  s100 = slot_of(1, 1);
  s200 = slot_of(1, 2);
  check(s300 == 0 && s100 == 2 && s200 == 4, $sformatf("first slots rotate over the pairs: %0d %0d %0d", s300, s100, s200));
  check(slot_rank(1, s100) == 0 && slot_rank(1, s200) == 1 && slot_rank(1, s300) == 2, "distance order of three inserts");
  expect_state(1, s300, SLOT_OUTSTANDING, "insert");

  // gathers in different pairs go out together
  n = responses.size();
  rows = {1, 1};
  slots = {s100, s200};
  request_at = cycle;
  send_gathers(rows, slots);
  tick(6);
  check(responses.size() == n + 2, "two gather responses");
  if (responses.size() == n + 2) begin
    check(responses[n].distance == 100 && responses[n].prim == 12 && responses[n].inst == 22, "gather response 0 data");
    check(responses[n + 1].distance == 200 && responses[n + 1].prim == 13 && responses[n + 1].inst == 23, "gather response 1 data");
    check(responses[n].at == responses[n + 1].at, "two gathers in different pairs answer in one cycle");
    $display("FIGURE gather_latency %0d", responses[n].at - request_at);
    check(responses[n].at - request_at == 3, "gather latency");
  end

  // accept at 200 culls the outstanding slot at 300
  send_result(1, s200, ACT_ACCEPT, 200);
  settle();
  check(committed(1) == 200, "accept commits its distance");
  expect_state(1, s300, SLOT_CULLED, "commit culls beyond");
  expect_state(1, s200, SLOT_DONE, "accept behind an outstanding slot waits");

  n = responses.size();
  rows = {1};
  slots = {s300};
  send_gathers(rows, slots);
  tick(6);
  check(responses.size() == n + 1 && responses[n].culled, "gather finds the culled slot");

  send_result(1, s300, ACT_DROP, 0);
  settle();
  expect_state(1, s300, SLOT_FREE, "drop frees a culled slot");

  send_result(1, s100, ACT_IGNORE, 0);
  settle();
  expect_state(1, s100, SLOT_FREE, "head retires");
  expect_state(1, s200, SLOT_FREE, "done slot behind the head retires with it");
  check(find_hit(1) < 0, "no hit before the end");
  end_ray(1);
  expect_hit(1, 1'b1, 1'b0, 200, 13, 23);
  settle();
  check(!ray_open(1), "ray closes after its hit");
endtask

// exact latencies: candidate to handle, result to committed distance written
task automatic test_latency();
  int sent_at;
  int s;
  open_ray(3, FAR);
  settle();
  lanes = {};
  lanes.push_back(candidate(3, 500, 1, 1, 0));
  sent_at = cycle;
  send_lanes(lanes);
  wait_handles(3, 1);
  $display("FIGURE candidate_to_handle %0d", handles[handles.size() - 1].at - sent_at);
  check(handles[handles.size() - 1].at - sent_at == 6, "candidate to handle latency");
  settle();
  s = slot_of(3, 0);
  sent_at = cycle;
  send_result(3, s, ACT_ACCEPT, 400);
  while (committed(3) != 400 && cycle < sent_at + 50) tick();
  $display("FIGURE result_to_commit %0d", cycle - sent_at - 1);
  check(cycle - sent_at - 1 == 5, "result to committed distance written");
  end_ray(3);
  expect_hit(3, 1'b1, 1'b0, 400, 1, 1);
endtask

// same-ray operations one, two and three cycles apart
task automatic test_bypass();
  int s [int];
  open_ray(5, FAR);
  open_ray(6, FAR);
  open_ray(7, FAR);
  settle();

  // ray 2 with its open and four inserts back to back
  lanes = {};
  lanes.push_back(candidate(2, 50, 50, 1, 0));
  lanes.push_back(candidate(2, 30, 30, 1, 0));
  lanes.push_back(candidate(2, 40, 40, 1, 0));
  lanes.push_back(candidate(2, 10, 10, 1, 0));
  send(1'b1, 2, FAR, lanes);

  // ray 5 at spacings 2, 3 and 3
  lanes = {};
  lanes.push_back(candidate(5, 50, 50, 2, 0));
  lanes.push_back(candidate(6, 1, 1, 2, 0));
  lanes.push_back(candidate(5, 30, 30, 2, 0));
  lanes.push_back(candidate(7, 1, 1, 2, 0));
  send_lanes(lanes);
  lanes = {};
  lanes.push_back(candidate(6, 2, 2, 2, 0));
  lanes.push_back(candidate(5, 40, 40, 2, 0));
  lanes.push_back(candidate(7, 2, 2, 2, 0));
  lanes.push_back(candidate(6, 3, 3, 2, 0));
  send_lanes(lanes);
  lanes = {};
  lanes.push_back(candidate(5, 10, 10, 2, 0));
  send_lanes(lanes);
  wait_handles(2, 4);
  wait_handles(5, 4);
  settle();
  begin
    int n = issued_at[5].size();
    check(n >= 4 && issued_at[5][n - 3] - issued_at[5][n - 4] == 2 && issued_at[5][n - 2] - issued_at[5][n - 3] == 3 && issued_at[5][n - 1] - issued_at[5][n - 2] == 3,
          "ray 5 inserts enter the pipeline 2, 3 and 3 cycles apart");
    n = issued_at[2].size();
    check(n >= 5 && issued_at[2][n - 1] - issued_at[2][n - 5] == 4, "ray 2 open and inserts enter back to back");
  end

  foreach (handles[i]) begin
    if (!handles[i].flush && (handles[i].row == 2 || handles[i].row == 5)) begin
      // handle order follows the lanes: 50, 30, 40, 10
      s[handles[i].row * 100 + handle_count_before(i, handles[i].row)] = handles[i].slot;
    end
  end
  for (int r = 2; r <= 5; r += 3) begin
    check(slot_rank(r, s[r * 100 + 3]) == 0, $sformatf("ray %0d: 10 first", r));
    check(slot_rank(r, s[r * 100 + 1]) == 1, $sformatf("ray %0d: 30 second", r));
    check(slot_rank(r, s[r * 100 + 2]) == 2, $sformatf("ray %0d: 40 third", r));
    check(slot_rank(r, s[r * 100 + 0]) == 3, $sformatf("ray %0d: 50 last", r));
  end

  // two accepts for ray 2 in one cycle: 30 commits and culls 40 and 50, then 10 wins
  results = {};
  results.push_back('{2, s[201], ACT_ACCEPT, 30});
  results.push_back('{2, s[203], ACT_ACCEPT, 10});
  send_results(results);
  settle();
  check(committed(2) == 10, "second accept of the cycle wins");
  expect_state(2, s[200], SLOT_CULLED, "back-to-back commit culls");
  expect_state(2, s[202], SLOT_CULLED, "back-to-back commit culls");
  expect_state(2, s[203], SLOT_FREE, "head retires");
  expect_state(2, s[201], SLOT_FREE, "next retires");
  results = {};
  results.push_back('{2, s[200], ACT_DROP, 0});
  results.push_back('{2, s[202], ACT_IGNORE, 0});
  send_results(results);
  end_ray(2);
  expect_hit(2, 1'b1, 1'b0, 10, 10, 1);

  // ray 5: results at spacing two with another ray between
  results = {};
  results.push_back('{5, s[503], ACT_IGNORE, 0});
  results.push_back('{6, 0, ACT_IGNORE, 0});
  send_results(results);
  results = {};
  results.push_back('{5, s[501], ACT_ACCEPT, 35});
  send_results(results);
  settle();
  check(committed(5) == 35, "accept at 35 commits");
  expect_state(5, s[502], SLOT_CULLED, "40 culled by 35");
  expect_state(5, s[500], SLOT_CULLED, "50 culled by 35");
  expect_state(5, s[501], SLOT_FREE, "30 retires behind 10");
endtask

function automatic int handle_count_before(input int index, input int row);
  int seen = 0;
  for (int i = 0; i < index; i++) begin
    if (!handles[i].flush && handles[i].row == row) begin
      seen++;
    end
  end
  return seen;
endfunction

// equal distances break by instance, then primitive; no commit at the maximum without a hit
task automatic test_ties();
  int a;
  int b;
  int c;
  lanes = {};
  lanes.push_back(candidate(9, 100, 9, 5, 0));
  lanes.push_back(candidate(9, 100, 50, 3, 0));
  lanes.push_back(candidate(9, 100, 40, 3, 0));
  send(1'b1, 9, FAR, lanes);
  wait_handles(9, 3);
  a = slot_of(9, 0);
  b = slot_of(9, 1);
  c = slot_of(9, 2);
  check(slot_rank(9, a) == 0 && slot_rank(9, b) == 1 && slot_rank(9, c) == 2, "equal distances keep arrival order");
  results = {};
  results.push_back('{9, c, ACT_ACCEPT, 100});
  results.push_back('{9, a, ACT_ACCEPT, 100});
  send_results(results);
  send_result(9, b, ACT_ACCEPT, 100);
  end_ray(9);
  expect_hit(9, 1'b1, 1'b0, 100, 40, 3);

  lanes = {};
  lanes.push_back(candidate(10, 100, 7, 7, 0, 1'b1));
  send(1'b1, 10, 100, lanes);
  wait_handles(10, 1);
  send_result(10, slot_of(10, 0), ACT_ACCEPT, 100);
  expect_hit(10, 1'b0, 1'b0, 100, 0, 0);
endtask

// terminate rules
task automatic test_terminate();
  int a;
  int b;
  int c;
  int n;
  int culls;

  // results already in are never culled; the terminate retires them with it
  lanes = {};
  lanes.push_back(candidate(11, 10, 101, 1, 0));
  lanes.push_back(candidate(11, 20, 102, 1, 0));
  lanes.push_back(candidate(11, 30, 103, 1, 0));
  send(1'b1, 11, FAR, lanes);
  wait_handles(11, 3);
  a = slot_of(11, 0);
  b = slot_of(11, 1);
  c = slot_of(11, 2);
  send_result(11, b, ACT_IGNORE, 0);
  send_result(11, c, ACT_ACCEPT, 30);
  settle();
  expect_state(11, c, SLOT_DONE, "held accept");
  send_result(11, a, ACT_TERMINATE, 10);
  settle();
  expect_state(11, b, SLOT_FREE, "held ignore retires after the terminate");
  expect_state(11, c, SLOT_FREE, "held accept retires after the terminate");
  end_ray(11);
  expect_hit(11, 1'b1, 1'b1, 10, 101, 1);

  // accept A at 30 and terminate B at 50, in both orders
  for (int order = 0; order < 2; order++) begin
    int row = 12 + order;
    lanes = {};
    lanes.push_back(candidate(row, 30, 201, 2, 0));
    lanes.push_back(candidate(row, 50, 202, 2, 0));
    send(1'b1, row, FAR, lanes);
    wait_handles(row, 2);
    a = slot_of(row, 0);
    b = slot_of(row, 1);
    if (order == 0) begin
      send_result(row, a, ACT_ACCEPT, 30);
      send_result(row, b, ACT_TERMINATE, 50);
    end else begin
      send_result(row, b, ACT_TERMINATE, 50);
      settle();
      expect_state(row, b, SLOT_DONE_TERM, "terminate that commits marks its slot");
      send_result(row, a, ACT_ACCEPT, 30);
    end
    settle();
    lanes = {};
    lanes.push_back(candidate(row, 20, 203, 2, 0, 1'b1));
    send_lanes(lanes);
    wait_handles(row, 3);
    send_result(row, slot_of(row, 2), ACT_IGNORE, 0);
    expect_hit(row, 1'b1, 1'b0, 30, 201, 2);
  end

  // a retired terminate culls every later candidate on arrival
  lanes = {};
  lanes.push_back(candidate(14, 40, 301, 3, 0));
  send(1'b1, 14, FAR, lanes);
  wait_handles(14, 1);
  send_result(14, slot_of(14, 0), ACT_TERMINATE, 40);
  settle();
  culls = culls_seen;
  lanes = {};
  lanes.push_back(candidate(14, 5, 302, 3, 0, 1'b1));
  send_lanes(lanes);
  settle();
  check(culls_seen == culls + 1, "candidate after a retired terminate is culled");
  check(handle_count(14) == 1, "no handle for it");
  expect_hit(14, 1'b1, 1'b1, 40, 301, 3);

  // a terminate at the head culls the outstanding slots behind it
  lanes = {};
  lanes.push_back(candidate(15, 10, 401, 4, 0));
  lanes.push_back(candidate(15, 20, 402, 4, 0));
  lanes.push_back(candidate(15, 30, 403, 4, 0));
  send(1'b1, 15, FAR, lanes);
  wait_handles(15, 3);
  a = slot_of(15, 0);
  b = slot_of(15, 1);
  c = slot_of(15, 2);
  send_result(15, a, ACT_TERMINATE, 10);
  settle();
  expect_state(15, b, SLOT_CULLED, "terminate culls behind");
  expect_state(15, c, SLOT_CULLED, "terminate culls behind");
  n = responses.size();
  rows = {15};
  slots = {b};
  send_gathers(rows, slots);
  tick(6);
  check(responses.size() == n + 1 && responses[n].culled, "gather sees the culled slot");
  send_result(15, b, ACT_DROP, 0);
  send_result(15, c, ACT_IGNORE, 0);
  end_ray(15);
  expect_hit(15, 1'b1, 1'b1, 10, 401, 4);

  // the terminate retires through a plain result and takes a done slot behind an outstanding one with it
  lanes = {};
  lanes.push_back(candidate(16, 10, 501, 5, 0));
  lanes.push_back(candidate(16, 20, 502, 5, 0));
  lanes.push_back(candidate(16, 30, 503, 5, 0));
  lanes.push_back(candidate(16, 40, 504, 5, 0));
  send(1'b1, 16, FAR, lanes);
  wait_handles(16, 4);
  a = slot_of(16, 0);
  b = slot_of(16, 2);
  c = slot_of(16, 3);
  send_result(16, c, ACT_IGNORE, 0);
  send_result(16, slot_of(16, 1), ACT_TERMINATE, 35);
  settle();
  expect_state(16, b, SLOT_OUTSTANDING, "slot below the reported distance stays");
  expect_state(16, c, SLOT_DONE, "slot with its result is never culled");
  send_result(16, a, ACT_IGNORE, 0);
  settle();
  expect_state(16, b, SLOT_CULLED, "retired terminate culls the outstanding slot");
  expect_state(16, c, SLOT_FREE, "done slot behind it retires at once");
  send_result(16, b, ACT_DROP, 0);
  end_ray(16);
  expect_hit(16, 1'b1, 1'b1, 35, 502, 5);
endtask

// a ray with every slot busy: side buffer, flush marker, other rays go ahead
task automatic test_full_ray();
  int errors;
  errors = errors_seen[ERR_CAND_CLOSED];
  open_ray(20, FAR);
  open_ray(21, FAR);
  for (int i = 0; i < PENDING; i++) begin
    lanes = {};
    lanes.push_back(candidate(20, 1000 + i, 500 + i, 5, 1));
    send_lanes(lanes);
  end
  wait_handles(20, PENDING);
  lanes = {};
  lanes.push_back(candidate(20, 50, 600, 5, 1));
  lanes.push_back(ray_end(20));
  lanes.push_back(candidate(21, 70, 700, 6, 2));
  send_lanes(lanes);
  settle();
  check(handle_count(20) == PENDING, "insert for a full ray waits");
  check(handle_count(21) == 1, "another ray goes ahead");
  check(flush_count(20) == 1, "one flush marker for the blocked ray");

  // the head slot frees, the parked insert goes in, the end follows it
  send_result(20, slot_of(20, 0), ACT_IGNORE, 0);
  wait_handles(20, PENDING + 1);
  check(errors_seen[ERR_CAND_CLOSED] == errors, "end stays behind the parked insert");
  for (int i = 1; i <= PENDING; i++) begin
    send_result(20, slot_of(20, i), ACT_IGNORE, 0);
  end
  expect_hit(20, 1'b0, 1'b0, FAR, 0, 0);

  // no flush when every handle of the full ray has been gathered
  open_ray(22, FAR);
  for (int i = 0; i < PENDING; i++) begin
    lanes = {};
    lanes.push_back(candidate(22, 1000 + i, 800 + i, 7, 1));
    send_lanes(lanes);
  end
  wait_handles(22, PENDING);
  for (int i = 0; i < PENDING; i++) begin
    rows = {22};
    slots = {slot_of(22, i)};
    send_gathers(rows, slots);
  end
  tick(8);
  lanes = {};
  lanes.push_back(candidate(22, 60, 900, 7, 1, 1'b1));
  send_lanes(lanes);
  settle();
  check(flush_count(22) == 0, "no flush marker once everything is gathered");
  for (int i = 0; i < PENDING; i++) begin
    send_result(22, slot_of(22, i), ACT_IGNORE, 0);
  end
  wait_handles(22, PENDING + 1);
  send_result(22, slot_of(22, PENDING), ACT_IGNORE, 0);
  expect_hit(22, 1'b0, 1'b0, FAR, 0, 0);
endtask

// every slot of a ray, gathered back through the pair mapping
task automatic test_payload_mapping();
  int n;
  int seen [int];
  open_ray(40, FAR);
  for (int i = 0; i < PENDING; i++) begin
    lanes = {};
    lanes.push_back(candidate(40, 2000 + i, 4000 + i, 600 + i, 3));
    send_lanes(lanes);
  end
  wait_handles(40, PENDING);
  for (int i = 0; i < PENDING; i++) begin
    seen[slot_of(40, i)] = 1;
  end
  check(seen.size() == PENDING, "every slot used once");
  n = responses.size();
  for (int i = 0; i < PENDING; i += 2) begin
    rows = {40};
    slots = {slot_of(40, i)};
    if (i + 1 < PENDING) begin
      rows.push_back(40);
      slots.push_back(slot_of(40, i + 1));
    end
    send_gathers(rows, slots);
  end
  tick(10);
  check(responses.size() == n + PENDING, "one response per gather");
  for (int i = 0; i < PENDING && n + i < responses.size(); i++) begin
    check(responses[n + i].distance == 2000 + i && responses[n + i].prim == 4000 + i && responses[n + i].inst == 600 + i, $sformatf("payload of slot %0d", slot_of(40, i)));
  end
  for (int i = 0; i < PENDING; i++) begin
    send_result(40, slot_of(40, i), ACT_IGNORE, 0);
  end
  end_ray(40);
  expect_hit(40, 1'b0, 1'b0, FAR, 0, 0);
endtask

// protocol errors
task automatic test_errors();
  int e0 = errors_seen[ERR_CAND_CLOSED];
  int e1 = errors_seen[ERR_OPEN_BUSY];
  int e2 = errors_seen[ERR_RESULT_FREE];
  lanes = {};
  lanes.push_back(candidate(30, 10, 1, 1, 0));
  send_lanes(lanes);
  end_ray(32);
  open_ray(31, FAR);
  open_ray(31, FAR);
  settle();
  send_result(31, 1, ACT_ACCEPT, 5);
  send_result(33, 0, ACT_DROP, 0);
  settle();
  check(errors_seen[ERR_CAND_CLOSED] == e0 + 2, "candidate and end for closed rays");
  check(errors_seen[ERR_OPEN_BUSY] == e1 + 1, "open of an open ray");
  check(errors_seen[ERR_RESULT_FREE] == e2 + 2, "result and drop for free slots");
  check(handle_count(30) == 0, "no handle for a closed ray");
  check(errors_seen[ERR_RESULT_BAD] == 0, "slice never raises the illegal-action bit");
  end_ray(31);
  expect_hit(31, 1'b0, 1'b0, FAR, 0, 0);
endtask

// Random traffic on 32 rays with the batch side played by the testbench. Every
// accept reports its candidate distance, so the committed hit of a ray without
// terminates is the smallest (distance, instance, primitive) among its accepted
// candidates below the maximum distance, whatever the order of events.
typedef struct {
  int          row;
  logic [31:0] distance;
  int          inst;
  int          action;
} random_cand_t;

random_cand_t random_cands [int];
int           random_gathers [$];
int           random_result_due [$];
result_t      random_result_list [$];
bit           random_running;

task automatic random_batch_side(input int gather_odds);
  int next_handle = handles.size();
  int next_response = responses.size();
  while (random_running) begin
    // gather up to two queued handles
    if (next_handle < handles.size() && gather_credits >= 2 && $urandom_range(0, gather_odds) == 0) begin
      rows = {};
      slots = {};
      while (rows.size() < 2 && next_handle < handles.size()) begin
        if (!handles[next_handle].flush) begin
          rows.push_back(handles[next_handle].row);
          slots.push_back(handles[next_handle].slot);
          random_gathers.push_back(handles[next_handle].row * 16 + handles[next_handle].slot);
        end
        next_handle++;
      end
      if (rows.size() > 0) begin
        send_gathers(rows, slots);
        continue;
      end
    end

    // responses become drops or results after a random delay
    while (next_response < responses.size()) begin
      int key = random_gathers.pop_front();
      result_t r;
      r.row  = key / 16;
      r.slot = key % 16;
      if (responses[next_response].culled) begin
        r.action   = ACT_DROP;
        r.distance = 0;
      end else begin
        random_cand_t c = random_cands[responses[next_response].prim];
        check(responses[next_response].distance == c.distance && responses[next_response].inst == c.inst && c.row == r.row, "random gather returns its candidate");
        r.action   = c.action;
        r.distance = c.distance;
      end
      random_result_list.push_back(r);
      random_result_due.push_back(cycle + $urandom_range(0, 30));
      next_response++;
    end

    // send due results, two a cycle at most
    if (random_result_list.size() > 0 && random_result_due[0] <= cycle && result_credits >= 2) begin
      results = {};
      while (results.size() < 2 && random_result_list.size() > 0 && random_result_due[0] <= cycle) begin
        results.push_back(random_result_list.pop_front());
        void'(random_result_due.pop_front());
      end
      send_results(results);
      continue;
    end
    tick();
  end
endtask

function automatic int flushes_total();
  int n = 0;
  foreach (handles[i]) begin
    if (handles[i].flush) begin
      n++;
    end
  end
  return n;
endfunction

task automatic test_random(input int rays, input bit with_terminates, input int extra, input int accept_odds, input int gather_odds);
  int          remaining [int];
  logic [31:0] max_dist [int];
  bit          ended [int];
  bit          opened [int];
  bit          terminating [int];
  int          next_prim = 100000;
  int          errors_before [ERR_W];
  int          open_rows [$];
  int          handles_before = handles.size();
  int          flushes_before = flushes_total();
  int          culls_before = culls_seen;
  foreach (errors_before[b]) errors_before[b] = errors_seen[b];
  hits.delete();
  for (int r = 64; r < 64 + rays; r++) begin
    remaining[r]   = $urandom_range(1, PENDING + extra);
    max_dist[r]    = $urandom_range(300, 1300);
    ended[r]       = 1'b0;
    opened[r]      = 1'b0;
    terminating[r] = 1'b0;
  end
  random_running = 1'b1;
  fork
    random_batch_side(gather_odds);
  join_none

  // traversal: opens and lanes in random order, each ray ended exactly once
  for (int r = 64; r < 64 + rays; r++) begin
    open_rows.push_back(r);
  end
  while (1) begin
    bit busy = 1'b0;
    bit do_open = 1'b0;
    int open_row = 0;
    lanes = {};
    foreach (opened[r]) begin
      if (!opened[r] && !do_open && $urandom_range(0, 3) == 0) begin
        do_open  = 1'b1;
        open_row = r;
      end
    end
    for (int l = 0; l < CAND_LANES; l++) begin
      int r = 64 + $urandom_range(0, rays - 1);
      if ((opened[r] || (do_open && open_row == r)) && !ended[r] && $urandom_range(0, 1) == 0) begin
        if (remaining[r] > 0) begin
          random_cand_t c;
          bit last = (remaining[r] == 1) && $urandom_range(0, 1) == 0;
          c.row      = r;
          c.distance = $urandom_range(100, 1200);
          c.inst     = $urandom_range(0, 3);
          c.action   = ($urandom_range(0, accept_odds) == 0) ? ACT_ACCEPT : ACT_IGNORE;
          if (with_terminates && $urandom_range(0, 5) == 0) begin
            c.action = ACT_TERMINATE;
            terminating[r] = 1'b1;
          end
          random_cands[next_prim] = c;
          lanes.push_back(candidate(r, c.distance, next_prim, c.inst, $urandom_range(0, 7), last));
          next_prim++;
          remaining[r]--;
          if (last) begin
            ended[r] = 1'b1;
          end
        end else begin
          lanes.push_back(ray_end(r));
          ended[r] = 1'b1;
        end
      end
    end
    if (do_open) begin
      opened[open_row] = 1'b1;
    end
    if (do_open || lanes.size() > 0) begin
      send(do_open, open_row, max_dist[open_row], lanes);
    end else begin
      tick();
    end
    foreach (ended[r]) begin
      busy = busy | !ended[r];
    end
    if (!busy) begin
      break;
    end
  end

  // every ray comes back once, with the best accepted candidate
  for (int r = 64; r < 64 + rays; r++) begin
    int          i;
    bit          found = 1'b0;
    logic [31:0] best_dist = max_dist[r];
    int          best_inst = 0;
    int          best_prim = 0;
    int          limit = cycle + 3000;
    while (find_hit(r) < 0 && cycle < limit) tick();
    i = find_hit(r);
    check(i >= 0, $sformatf("random ray %0d sends its hit", r));
    foreach (random_cands[p]) begin
      if (random_cands[p].row == r && random_cands[p].action != ACT_IGNORE && random_cands[p].distance < max_dist[r]) begin
        if (!found || random_cands[p].distance < best_dist || (random_cands[p].distance == best_dist && {random_cands[p].inst, p} < {best_inst, best_prim})) begin
          found     = 1'b1;
          best_dist = random_cands[p].distance;
          best_inst = random_cands[p].inst;
          best_prim = p;
        end
      end
    end
    if (i >= 0 && !terminating[r]) begin
      check(hits[i].found == found && hits[i].distance == best_dist && hits[i].inst == best_inst && hits[i].prim == best_prim && !hits[i].terminated,
            $sformatf("random ray %0d hit %0d/%0d/%0d/%0d, expected %0d/%0d/%0d/%0d", r, hits[i].found, hits[i].distance, hits[i].inst, hits[i].prim, found, best_dist, best_inst, best_prim));
    end
    if (i >= 0) begin
      hits.delete(i);
    end
  end
  random_running = 1'b0;
  settle();
  $display("random traffic: %0d candidates, %0d handles, %0d flush markers, %0d culled on arrival, terminates %0d", random_cands.size(), handles.size() - handles_before, flushes_total() - flushes_before, culls_seen - culls_before, with_terminates);
  foreach (errors_before[b]) begin
    check(errors_seen[b] == errors_before[b], $sformatf("no error bit %0d in random traffic", b));
  end
  random_cands.delete();
endtask

// hit credits held back: rays stop closing and results wait; late ready_ credits: inserts wait without a flush
task automatic test_credits();
  int hits_before = hits.size();
  int flushes = flushes_total();
  settle();
  hold_hit_credits = 1'b1;
  for (int r = 100; r < 100 + HIT_CREDITS + 2; r++) begin
    lanes = {};
    lanes.push_back(ray_end(r));
    send(1'b1, r, FAR, lanes);
  end
  tick(40);
  check(hits.size() == hits_before + HIT_CREDITS, $sformatf("%0d hits sent with %0d credits", hits.size() - hits_before, HIT_CREDITS));
  hold_hit_credits = 1'b0;
  tick(40);
  check(hits.size() == hits_before + HIT_CREDITS + 2, "remaining hits go out once credits return");
  for (int r = 100; r < 100 + HIT_CREDITS + 2; r++) begin
    expect_hit(r, 1'b0, 1'b0, FAR, 0, 0);
  end

  ready_credit_delay = 60;
  settle();
  open_ray(110, FAR);
  open_ray(111, FAR);
  for (int i = 0; i < READY_CREDITS + 3; i++) begin
    lanes = {};
    lanes.push_back(candidate(110 + i % 2, 100 + i, 1100 + i, 1, 2));
    send_lanes(lanes);
  end
  tick(30);
  check(handle_count(110) + handle_count(111) == READY_CREDITS, $sformatf("%0d handles sent with %0d ready credits", handle_count(110) + handle_count(111), READY_CREDITS));
  tick(80);
  check(handle_count(110) + handle_count(111) == READY_CREDITS + 3, "remaining handles follow the returned credits");
  check(flushes_total() == flushes, "a full ready_ receiver raises no flush");
  ready_credit_delay = 2;
  for (int r = 110; r <= 111; r++) begin
    for (int i = 0; i < handle_count(r); i++) begin
      send_result(r, slot_of(r, i), ACT_IGNORE, 0);
    end
    end_ray(r);
    expect_hit(r, 1'b0, 1'b0, FAR, 0, 0);
  end
endtask

// more parked operations than the side buffer holds: the receiving queue waits, nothing is lost
task automatic test_side_full();
  int errors = errors_seen[ERR_CAND_CLOSED];
  int extra = SIDE_DEPTH + 3;
  open_ray(50, FAR);
  open_ray(51, FAR);
  for (int i = 0; i < PENDING; i++) begin
    lanes = {};
    lanes.push_back(candidate(50, 100 + i, 5000 + i, 1, 0));
    send_lanes(lanes);
  end
  wait_handles(50, PENDING);
  for (int i = 0; i < extra; i++) begin
    lanes = {};
    lanes.push_back(candidate(50, 200 + i, 5100 + i, 1, 0, i == extra - 1));
    send_lanes(lanes);
  end
  lanes = {};
  lanes.push_back(candidate(51, 300, 5200, 1, 0, 1'b1));
  send_lanes(lanes);
  settle();
  check(handle_count(50) == PENDING, "parked inserts wait for slots");
  for (int i = 0; i < PENDING + extra; i++) begin
    int limit = cycle + 200;
    while (handle_count(50) <= i && cycle < limit) tick();
    check(handle_count(50) > i, $sformatf("ray 50 handle %0d arrives", i));
    send_result(50, slot_of(50, i), ACT_IGNORE, 0);
  end
  expect_hit(50, 1'b0, 1'b0, FAR, 0, 0);
  wait_handles(51, 1);
  send_result(51, slot_of(51, 0), ACT_IGNORE, 0);
  expect_hit(51, 1'b0, 1'b0, FAR, 0, 0);
  check(errors_seen[ERR_CAND_CLOSED] == errors, "no operation lost or reordered");
endtask

// The last free of a full ray lands in the cycle its next insert parks. The
// offset between the two is swept, so one ray sees them in the same cycle.
task automatic test_wake_race();
  for (int offset = 0; offset < 8; offset++) begin
    int row = 70 + offset;
    int head;
    open_ray(row, FAR);
    for (int i = 0; i < PENDING; i++) begin
      lanes = {};
      lanes.push_back(candidate(row, 10 + i, 7000 + i, 1, 0));
      send_lanes(lanes);
    end
    wait_handles(row, PENDING);
    head = slot_of(row, 0);
    for (int i = 1; i < PENDING; i++) begin
      send_result(row, slot_of(row, i), ACT_IGNORE, 0);
    end
    settle();
    fork
      send_result(row, head, ACT_IGNORE, 0);
      begin
        lanes = {};
        lanes.push_back(candidate(row, 5, 7100, 1, 0, 1'b1));
        tick(offset);
        send_lanes(lanes);
      end
    join
    wait_handles(row, PENDING + 1);
    send_result(row, slot_of(row, PENDING), ACT_IGNORE, 0);
    expect_hit(row, 1'b0, 1'b0, FAR, 0, 0);
  end
endtask

// core reset with operations in flight: the sweep runs again and every ray is closed
task automatic test_reset();
  int start;
  int e1;
  open_ray(120, FAR);
  lanes = {};
  lanes.push_back(candidate(120, 10, 1, 1, 0));
  lanes.push_back(candidate(120, 20, 2, 1, 0));
  send_lanes(lanes);
  send_result(120, 0, ACT_IGNORE, 0);
  rst_n = 1'b0;
  tick(4);
  handles.delete();
  hits.delete();
  ready_credit_due.delete();
  hit_credit_due.delete();
  rst_n = 1'b1;
  start = cycle;
  while (!status_init_done && cycle < start + 400) tick();
  check(cycle - start == SWEEP_EXPECTED, $sformatf("sweep after a reset in traffic takes %0d cycles", cycle - start));
  tick(8);
  check(handles.size() == 0 && hits.size() == 0, "nothing from before the reset comes out");
  e1 = errors_seen[ERR_OPEN_BUSY];
  lanes = {};
  lanes.push_back(candidate(120, 30, 3, 1, 0, 1'b1));
  send(1'b1, 120, FAR, lanes);
  wait_handles(120, 1);
  check(errors_seen[ERR_OPEN_BUSY] == e1, "the ray reopens after the reset");
  send_result(120, slot_of(120, 0), ACT_ACCEPT, 30);
  expect_hit(120, 1'b1, 1'b0, 30, 3, 1);
endtask

task automatic run_tests();
  test_basic();
  test_latency();
  test_bypass();
  test_ties();
  test_terminate();
  test_full_ray();
  test_payload_mapping();
  test_errors();
  test_credits();
  test_side_full();
  test_wake_race();
  test_random(32, 1'b0, 6, 2, 2);
  test_random(32, 1'b1, 6, 2, 2);
  test_random(4, 1'b0, 12, 8, 12);
  test_random(4, 1'b1, 12, 8, 12);
  test_reset();
endtask
