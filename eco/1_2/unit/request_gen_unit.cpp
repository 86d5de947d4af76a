// Unit test of the request generator, driven from a model of the issue rules
#include "Vrequest_gen_unit.h"
#include "verilated.h"

#include <algorithm>
#include <chrono>
#include <cinttypes>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <random>
#include <string>

namespace {

struct Random {
  std::mt19937_64 engine;
  explicit Random(uint64_t seed) : engine(seed) {}
  uint64_t below(uint64_t n) { return engine() % n; }
  uint64_t bits(int n) { return engine() & ((1ull << n) - 1); }
  double uniform() { return (engine() >> 11) * 0x1.0p-53; }
  bool chance(double p) { return uniform() < p; }
};

struct Request {
  bool valid = false;
  uint32_t queue = 0;
  uint32_t depth = 0;
  uint32_t balance = 0;
  bool backlog = false;
  bool retry = false;
};

struct ClassRegisters {
  uint32_t minimum[8];
  uint32_t shift[8];
};

enum class Operation { none, enqueue, dequeue, grant, read, write, scan };

enum class Source { answer, lane0, lane1, moved };

struct Word {
  uint64_t data;
  uint64_t cycle;
  Source source;
};

const char *source_name(Source source) {
  switch (source) {
    case Source::answer: return "read answer";
    case Source::lane0: return "lane 0 request";
    case Source::lane1: return "lane 1 request";
    default: return "moved request";
  }
}

// REQ_SIZE reset values
void reset_classes(ClassRegisters &classes) {
  for (int c = 0; c < 8; c++) {
    classes.minimum[c] = 12000;
    classes.shift[c] = 11;
  }
}

uint64_t request_word(const Request &request, const ClassRegisters &classes) {
  uint32_t queue_class = request.queue & 7;
  uint64_t shifted = (uint64_t)request.depth << classes.shift[queue_class];
  uint64_t backlog_size = (shifted >> 21) ? 0x1FFFFF : shifted;
  uint64_t minimum = classes.minimum[queue_class];
  uint64_t size = (request.backlog && backlog_size > minimum) ? backlog_size : minimum;
  int64_t balance = (request.balance & 0x80000) ? (int64_t)request.balance - 0x100000 : (int64_t)request.balance;
  int64_t deficit = (int64_t)size - balance;
  uint64_t credit = (uint64_t)std::clamp<int64_t>(deficit, 0, 0xFFFFF);
  return (uint64_t)request.queue << 33 | credit << 13 | (uint64_t)request.retry << 12 | (uint64_t)request.backlog << 11;
}

uint64_t answer_word(uint32_t tag, uint32_t data) { return 1ull << 46 | (uint64_t)tag << 32 | data; }

bool is_request(uint64_t word) { return (word >> 46) == 0; }

uint64_t field(uint64_t word, int high, int low) { return (word >> low) & ((1ull << (high - low + 1)) - 1); }

// Request fields in which two words of one queue differ
std::string differences(uint64_t sent, uint64_t expected) {
  struct Field {
    const char *name;
    int high;
    int low;
  };
  const Field fields[] = {{"credit", 32, 13}, {"retry", 12, 12}, {"backlog", 11, 11}, {"low bits", 10, 0}};
  std::string names;
  for (const Field &f : fields) {
    if (field(sent, f.high, f.low) == field(expected, f.high, f.low)) continue;
    if (!names.empty()) names += " and ";
    names += f.name;
  }
  return names;
}

}  // namespace

int main(int argc, char **argv) {
  uint64_t seed = 1;
  uint64_t cycles = 200000;
  uint64_t drain = 64;
  double time_limit = 60;
  bool lane1_in_steer = false;
  for (int i = 1; i < argc; i++) {
    if (!strncmp(argv[i], "+seed=", 6)) seed = strtoull(argv[i] + 6, nullptr, 0);
    if (!strncmp(argv[i], "+cycles=", 8)) cycles = strtoull(argv[i] + 8, nullptr, 0);
    if (!strncmp(argv[i], "+drain=", 7)) drain = strtoull(argv[i] + 7, nullptr, 0);
    if (!strncmp(argv[i], "+timeout=", 9)) time_limit = strtod(argv[i] + 9, nullptr);
    if (!strcmp(argv[i], "+lane1_in_steer")) lane1_in_steer = true;
  }

  // Flops start from random values, and an assertion ends the run
  VerilatedContext context;
  context.fatalOnError(false);
  std::string verilator_seed = "+verilator+seed+" + std::to_string(seed % 1000000 + 1);
  const char *verilator_args[] = {argv[0], verilator_seed.c_str(), "+verilator+rand+reset+2"};
  context.commandArgs(3, verilator_args);
  Vrequest_gen_unit top(&context);
  Random random(seed * 0x9E3779B97F4A7C15ull + 1);

  // Traffic mix of this seed
  double busy = random.chance(0.5) ? 1.0 : 0.85 + 0.05 * (double)random.below(3);
  double word_rate = 0.85 + 0.05 * (double)random.below(4);
  double read_share = 0.15 + 0.1 * (double)random.below(4);
  double scan_share = 0.1 + 0.15 * (double)random.below(3);
  double merge_rate = 0.2 * (double)random.below(5);

  auto random_request = [&](bool retry) {
    Request request;
    request.valid = true;
    request.queue = (uint32_t)random.bits(13);
    request.depth = random.chance(0.5) ? 1 + (uint32_t)random.below(40) : 1 + (uint32_t)random.below(16383);
    int64_t balance = random.chance(0.8) ? -(int64_t)random.below(524289) : 1 + (int64_t)random.below(524287);
    request.balance = (uint32_t)balance & 0xFFFFF;
    request.backlog = random.chance(0.5);
    request.retry = retry;
    return request;
  };

  // Idle lanes carry random fields. In the block, lane 1's inputs already
  // hold the merged queue's fields in a steer cycle, which would hide a fault
  // in the steer's mux of lane 1's fields.
  auto random_fields = [&]() {
    Request request;
    request.queue = (uint32_t)random.bits(13);
    request.depth = (uint32_t)random.bits(14);
    request.balance = (uint32_t)random.bits(20);
    request.backlog = random.chance(0.5);
    request.retry = random.chance(0.5);
    return request;
  };

  ClassRegisters classes;
  reset_classes(classes);
  bool class_write = false;
  uint32_t write_class = 0, write_minimum = 0, write_shift = 0;

  // Issue model
  Operation update = Operation::none;
  std::deque<uint64_t> charges;
  bool odd_scan = false;
  uint64_t slot = 0;

  // Read flag a cycle after U and the answer a cycle later
  bool read_flag = false, answer_valid = false;
  uint32_t read_tag = 0, read_data = 0, answer_tag = 0, answer_data = 0;

  bool in_reset = true;
  uint64_t reset_end = 8;
  uint64_t reset_at = UINT64_MAX;
  int ready_mode = 0;
  uint64_t ready_end = 0;
  bool waiting = false;
  uint64_t waiting_data = 0;

  std::deque<Word> expected;
  uint64_t errors = 0;
  std::map<const char *, int> printed;
  auto error = [&](const char *format, auto... values) {
    errors++;
    if (printed[format]++ < 10) {
      printf("ERROR ");
      printf(format, values...);
      printf("\n");
    }
  };

  // Counts
  uint64_t words_sent = 0, lost = 0, unexpected = 0, steers = 0, steers_ready_low = 0, steers_held = 0;
  uint64_t pairs_onto_12 = 0, lane1_before = 0, lane1_after = 0, close_steers = 0, writes_before = 0;
  uint64_t resets = 0, resets_after_steer = 0, peak = 0, cycles_at_15 = 0;
  uint64_t last_steer = UINT64_MAX / 2, last_lane1 = UINT64_MAX / 2, last_write = UINT64_MAX / 2;

  // Sent word against the oldest predicted ones
  auto score = [&](uint64_t cycle, uint64_t data) {
    if (expected.empty()) {
      unexpected++;
      error("cycle %" PRIu64 ": word %012" PRIx64 " sent with none predicted", cycle, data);
      return;
    }
    const Word &head = expected.front();
    if (head.data == data) {
      expected.pop_front();
      return;
    }
    size_t match = 0;
    for (size_t j = 1; j < expected.size() && j < 32 && !match; j++) {
      if (expected[j].data == data) match = j;
    }
    if (match) {
      for (size_t j = 0; j < match; j++) {
        lost++;
        error("cycle %" PRIu64 ": %s of cycle %" PRIu64 " never sent (%012" PRIx64 ")", cycle,
              source_name(expected[j].source), expected[j].cycle, expected[j].data);
      }
      expected.erase(expected.begin(), expected.begin() + (long)match + 1);
      return;
    }
    if (is_request(data) && is_request(head.data) && field(data, 45, 33) == field(head.data, 45, 33)) {
      unexpected++;
      error("cycle %" PRIu64 ": %s of cycle %" PRIu64 " differs in %s (sent %012" PRIx64 ", expected %012" PRIx64 ")",
            cycle, source_name(head.source), head.cycle, differences(data, head.data).c_str(), data, head.data);
      expected.pop_front();
      return;
    }
    unexpected++;
    error("cycle %" PRIu64 ": word %012" PRIx64 " sent, %s of cycle %" PRIu64 " expected (%012" PRIx64 ")", cycle, data,
          source_name(head.source), head.cycle, head.data);
  };

  auto started = std::chrono::steady_clock::now();
  uint64_t cycle = 0;
  bool stopped = false;
  for (; cycle < cycles + drain; cycle++) {
    bool traffic = cycle < cycles;

    if (cycle % 1024 == 0) {
      std::chrono::duration<double> elapsed = std::chrono::steady_clock::now() - started;
      if (elapsed.count() > time_limit) {
        error("cycle %" PRIu64 ": time limit of %.0f s reached", cycle, time_limit);
        stopped = true;
        break;
      }
    }

    // Core reset, at random and a few cycles after a steer
    if (!in_reset && traffic && (random.chance(1.0 / 20000) || cycle == reset_at)) {
      in_reset = true;
      reset_end = cycle + 1 + random.below(16);
      resets++;
      if (cycle - last_steer <= 6) resets_after_steer++;
    }
    if (in_reset && cycle >= reset_end) {
      in_reset = false;
      slot = 0;
    }
    bool reset = in_reset;

    // creq_ready in segments of one pattern
    if (cycle >= ready_end) {
      ready_mode = (int)random.below(5);
      ready_end = cycle + 200 + random.below(20000);
    }
    bool ready;
    switch (ready_mode) {
      case 0: ready = true; break;
      case 1: ready = random.chance(0.5); break;
      case 2: ready = random.chance(0.1); break;
      case 3: ready = (cycle / 300) % 2 == 0; break;
      default: ready = random.chance(0.9); break;
    }
    if (!traffic) ready = true;
    if (reset) ready = false;

    // Issue at I
    bool hold = top.creq_hold;
    bool even = slot % 2 == 0;
    Operation issued = Operation::none;
    if (!reset && !hold && traffic && random.chance(busy)) {
      double pick = random.uniform();
      double link = random.uniform();
      if (even && pick < 0.45) {
        issued = Operation::enqueue;
      } else if ((!even || odd_scan) && pick < 0.85) {
        issued = Operation::dequeue;
      } else if (link < read_share) {
        issued = Operation::read;
      } else if (link < read_share + 0.1) {
        issued = Operation::write;
      } else if (link < read_share + 0.1 + scan_share) {
        issued = Operation::scan;
      } else {
        issued = Operation::grant;
      }
    }
    odd_scan = issued == Operation::scan && !even;

    // U stage, with the charge of the DEQ whose U was two cycles ago
    Operation at_update = reset ? Operation::none : update;
    bool charge = !reset && !charges.empty() && charges.front() == cycle;
    if (charge) charges.pop_front();
    bool merged = false;
    if (charge && at_update != Operation::none) {
      merged = random.chance(merge_rate) || (at_update == Operation::read && random.chance(0.5));
    }
    bool read = at_update == Operation::read;
    bool decides = merged || at_update == Operation::enqueue || at_update == Operation::grant ||
                   at_update == Operation::scan;

    Request lane0, lane1;
    if (decides && random.chance(word_rate)) {
      lane0 = random_request(at_update == Operation::scan && !merged && random.chance(0.3));
    }
    if (charge && !merged && random.chance(word_rate)) lane1 = random_request(false);
    bool steer = read && lane0.valid;
    if (lane1_in_steer && steer && random.chance(0.2)) lane1 = random_request(false);

    // Inputs
    // req1_retry stays low as the state pipeline ties it, because a moved
    // request takes lane 1's own retry bit.
    Request drive0 = lane0.valid ? lane0 : random_fields();
    Request drive1 = lane1.valid ? lane1 : random_fields();
    top.core_reset_n = !reset;
    top.req0_valid = lane0.valid;
    top.req0_queue = drive0.queue;
    top.req0_depth = drive0.depth;
    top.req0_balance = drive0.balance;
    top.req0_backlog = drive0.backlog;
    top.req0_retry = drive0.retry;
    top.req1_valid = lane1.valid;
    top.req1_queue = drive1.queue;
    top.req1_depth = drive1.depth;
    top.req1_balance = drive1.balance;
    top.req1_backlog = drive1.backlog;
    top.req1_retry = 0;
    for (int w = 0; w < 5; w++) top.min_request[w] = 0;
    uint32_t shifts = 0;
    for (int c = 0; c < 8; c++) {
      for (int b = 0; b < 20; b++) {
        int bit = 20 * c + b;
        if ((classes.minimum[c] >> b) & 1) top.min_request[bit / 32] |= 1u << (bit % 32);
      }
      shifts |= classes.shift[c] << (4 * c);
    }
    top.backlog_shift = shifts;
    top.rsp_next = read_flag;
    top.rsp_valid = answer_valid;
    top.rsp_tag = answer_valid ? answer_tag : (uint32_t)random.bits(8);
    top.rsp_data = answer_valid ? answer_data : (uint32_t)random.bits(32);
    top.creq_ready = ready;
    top.core_clk = 0;
    top.eval();
    context.timeInc(1);

    // creq_* held until its transfer
    if (!reset && waiting && !top.creq_valid) error("cycle %" PRIu64 ": creq_valid fell before its transfer", cycle);
    if (!reset && waiting && top.creq_valid && top.creq_data != waiting_data) {
      error("cycle %" PRIu64 ": creq_data changed before its transfer (%012" PRIx64 " to %012" PRIx64 ")", cycle,
            waiting_data, (uint64_t)top.creq_data);
    }

    // FIFO bound
    uint64_t count = top.fifo_count;
    if (!reset) {
      if (cycle == last_steer + 3 && count >= 12) pairs_onto_12++;
      peak = std::max(peak, count);
      if (count == 15) cycles_at_15++;
      if (count > 15) error("cycle %" PRIu64 ": request FIFO holds %" PRIu64 " words", cycle, count);
    }

    if (!reset && top.creq_valid && ready) {
      words_sent++;
      score(cycle, top.creq_data);
    }
    waiting = !reset && top.creq_valid && !ready;
    waiting_data = top.creq_data;

    // Words of this U cycle, answer first
    uint32_t tag = 0, data = 0;
    if (!reset) {
      if (read) {
        tag = (uint32_t)random.bits(8);
        data = (uint32_t)random.bits(32);
        expected.push_back({answer_word(tag, data), cycle, Source::answer});
      }
      if (lane0.valid) {
        expected.push_back({request_word(lane0, classes), cycle, steer ? Source::moved : Source::lane0});
      }
      if (lane1.valid) {
        expected.push_back({request_word(lane1, classes), cycle, Source::lane1});
        if (last_steer == cycle - 1) lane1_after++;
        last_lane1 = cycle;
      }

      if (steer) {
        steers++;
        if (!ready) steers_ready_low++;
        if (hold) steers_held++;
        if (last_lane1 == cycle - 1) lane1_before++;
        if (cycle - last_steer <= 2) close_steers++;
        if (cycle - last_write <= 3) writes_before++;
        last_steer = cycle;
        if (random.chance(0.02)) reset_at = cycle + 1 + random.below(6);
      }

      // Class register write, seen from the next cycle on
      if (at_update == Operation::write && random.chance(0.7)) {
        class_write = true;
        write_class = (uint32_t)random.below(8);
        write_minimum = (uint32_t)random.bits(20);
        write_shift = (uint32_t)random.bits(4);
        last_write = cycle;
      }
    }

    top.core_clk = 1;
    top.eval();
    context.timeInc(1);
    if (context.gotError()) {
      error("cycle %" PRIu64 ": assertion failed, run stopped", cycle);
      stopped = true;
      cycle++;
      break;
    }

    // Models to the next cycle
    if (reset) {
      expected.clear();
      charges.clear();
      update = Operation::none;
      read_flag = answer_valid = false;
      class_write = false;
      reset_classes(classes);
      waiting = false;
      continue;
    }
    if (class_write) {
      classes.minimum[write_class] = write_minimum;
      classes.shift[write_class] = write_shift;
      class_write = false;
    }
    answer_valid = read_flag;
    answer_tag = read_tag;
    answer_data = read_data;
    read_flag = read;
    read_tag = tag;
    read_data = data;
    if (at_update == Operation::dequeue) charges.push_back(cycle + 2);
    update = issued;
    slot++;
  }

  uint64_t traffic_cycles = std::min(cycle, cycles);
  if (!stopped && !expected.empty()) {
    error("end: %zu predicted words never sent, the oldest a %s of cycle %" PRIu64, expected.size(),
          source_name(expected.front().source), expected.front().cycle);
  }
  if (traffic_cycles < cycles) error("end: %" PRIu64 " of %" PRIu64 " cycles run", traffic_cycles, cycles);

  printf("seed %" PRIu64 " busy %.2f words %.2f reads %.2f scans %.2f merges %.2f%s\n", seed, busy, word_rate,
         read_share, scan_share, merge_rate, lane1_in_steer ? " lane1_in_steer" : "");
  printf("steers %" PRIu64 " with creq_ready low %" PRIu64 " with the hold %" PRIu64 ", pairs written onto 12 or more %" PRIu64
         ", lane 1 word in the cycle before %" PRIu64 " after %" PRIu64 ", steers within 2 cycles %" PRIu64
         ", class writes within 3 cycles before %" PRIu64 "\n",
         steers, steers_ready_low, steers_held, pairs_onto_12, lane1_before, lane1_after, close_steers, writes_before);
  printf("resets %" PRIu64 " within 6 cycles of a steer %" PRIu64 ", FIFO peak %" PRIu64 " cycles at 15 %" PRIu64
         ", words sent %" PRIu64 " lost %" PRIu64 " unexpected %" PRIu64 "\n",
         resets, resets_after_steer, peak, cycles_at_15, words_sent, lost, unexpected);
  if (errors) {
    printf("UNIT FAIL seed %" PRIu64 ": %" PRIu64 " errors in %" PRIu64 " of %" PRIu64 " cycles\n", seed, errors,
           traffic_cycles, cycles);
    return 1;
  }
  printf("UNIT PASS seed %" PRIu64 ": %" PRIu64 " cycles, %" PRIu64 " words, %" PRIu64 " steers, FIFO peak %" PRIu64
         "\n", seed, cycles, words_sent, steers, peak);
  return 0;
}
