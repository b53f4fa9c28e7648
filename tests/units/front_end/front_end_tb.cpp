// ============================================================================
// front_end_tb.cpp  front-end testbench with modelled tail and working memory
// ============================================================================
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <memory>
#include <string>
#include <vector>

#include "Vektara_front_end.h"
#include "verilated.h"

#ifndef FE_LANES
#error "FE_LANES must be defined"
#endif

namespace {

constexpr int kOutputs = 1024;
constexpr int kHeadOutputs = 256;
constexpr int kTailWords = 32;
constexpr int kPrimeReads = 32;
constexpr long kStallLimit = 50000;
constexpr int kReportLimit = 12;
// a lane's clock runs at most this many cycles for each sample it takes
constexpr long kClockWindow = 6;
// At 4 lanes the block can take one beat every cycle (interface
// specification, section 3.1), so head beats 1 to 255 offered without a gap
// are taken on consecutive cycles once the head is open.
constexpr int kLastHeadBeat = 255;

struct Beat {
  int gap;
  int line;
  int last;
  uint64_t data;
  int instance;
  int index;
};

struct Schedule {
  int line;
  int clip;
  int head_busy;
  int work_busy;
};

struct Expected {
  int line;
  std::vector<uint32_t> outputs;
  std::vector<uint32_t> tail;
  int load_zero;
  std::vector<long> active;
};

struct Observed {
  std::vector<uint32_t> outputs = std::vector<uint32_t>(kOutputs, 0);
  std::vector<int> output_writes = std::vector<int>(kOutputs, 0);
  std::vector<uint32_t> tail = std::vector<uint32_t>(kTailWords, 0);
  std::vector<int> tail_writes = std::vector<int>(kTailWords, 0);
  int reads = 0;
  bool head_done = false;
  long start_cycle = 0;
  long done_cycle = 0;
  long first_head_cycle = -1;
  long last_head_cycle = -1;
  bool head_gapless = true;
  int load_zero = -1;
  std::vector<long> lane_on = std::vector<long>(FE_LANES, 0);
};

// ============================================================================
// Input files
// ============================================================================

bool read_stimulus(const char* path, std::vector<Beat>& beats, std::vector<Schedule>& schedule) {
  std::ifstream stream(path);
  std::string keyword;
  size_t count = 0;
  if (!(stream >> keyword >> count) || keyword != "beats") {
    return false;
  }
  beats.resize(count);
  for (Beat& beat : beats) {
    std::string data;
    if (!(stream >> beat.gap >> beat.line >> beat.last >> data >> beat.instance >> beat.index)) {
      return false;
    }
    beat.data = std::stoull(data, nullptr, 16);
  }
  if (!(stream >> keyword >> count) || keyword != "lines") {
    return false;
  }
  schedule.resize(count);
  for (Schedule& entry : schedule) {
    if (!(stream >> entry.line >> entry.clip >> entry.head_busy >> entry.work_busy)) {
      return false;
    }
  }
  return true;
}

bool read_words(std::ifstream& stream, std::vector<uint32_t>& words, size_t count) {
  words.resize(count);
  for (uint32_t& value : words) {
    std::string text;
    if (!(stream >> text)) {
      return false;
    }
    value = static_cast<uint32_t>(std::stoul(text, nullptr, 16));
  }
  return true;
}

bool read_expected(const char* path, long& faults, long& dropped, std::vector<Expected>& lines) {
  std::ifstream stream(path);
  std::string keyword;
  size_t count = 0;
  if (!(stream >> keyword >> faults) || keyword != "faults") {
    return false;
  }
  if (!(stream >> keyword >> dropped) || keyword != "dropped") {
    return false;
  }
  if (!(stream >> keyword >> count) || keyword != "lines") {
    return false;
  }
  lines.resize(count);
  for (size_t instance = 0; instance < count; instance++) {
    size_t number = 0;
    if (!(stream >> keyword >> number >> lines[instance].line) || keyword != "line" || number != instance) {
      return false;
    }
    if (!read_words(stream, lines[instance].outputs, kOutputs) ||
        !read_words(stream, lines[instance].tail, kTailWords)) {
      return false;
    }
    if (!(stream >> keyword >> lines[instance].load_zero) || keyword != "gating") {
      return false;
    }
    lines[instance].active.resize(FE_LANES);
    for (long& count : lines[instance].active) {
      if (!(stream >> count)) {
        return false;
      }
    }
  }
  return true;
}

// ============================================================================
// Bench
// ============================================================================

class Bench {
 public:
  Bench(VerilatedContext* context, std::vector<Beat> beats, std::vector<Schedule> schedule,
        std::vector<Expected> expected)
      : top_(new Vektara_front_end(context)),
        beats_(std::move(beats)),
        schedule_(std::move(schedule)),
        expected_(std::move(expected)),
        observed_(schedule_.size()) {}

  int run(long expected_faults, long expected_dropped);

 private:
  void fail(const std::string& message);
  void cycle();
  void observe();
  void drive();
  void check_transfer();
  void edge();
  void finish_line(int instance);

  std::unique_ptr<Vektara_front_end> top_;
  std::vector<Beat> beats_;
  std::vector<Schedule> schedule_;
  std::vector<Expected> expected_;
  std::vector<Observed> observed_;

  long cycle_ = 0;
  long last_progress_ = 0;
  int errors_ = 0;
  bool in_reset_ = true;
  bool enable_ = false;

  // line card
  size_t next_beat_ = 0;
  int gap_left_ = 0;
  bool presenting_ = false;

  // sequencer model
  long head_busy_until_ = 0;
  long work_busy_until_ = 0;
  bool head_free_ = true;
  bool work_free_ = true;
  bool waiting_with_work_free_ = false;

  // clip register, changed after each line start to show that it is sampled
  bool clip_scrambled_ = false;
  uint32_t scramble_ = 0x2545F491u;

  // memories
  uint32_t tail_[512] = {};
  uint32_t work_[2][512] = {};
  uint32_t tail_macro_out_ = 0;
  uint32_t tail_capture_ = 0;

  // line claim, from the cycle after a first beat's transfer to its line start
  bool claim_expected_ = false;
  int claim_expected_line_ = 0;
  long claim_cycles_ = 0;

  // progress
  int started_ = 0;
  int finished_ = 0;
  long faults_ = 0;
  long dropped_ = 0;
  long gate_cycles_ = 0;
  long head_span_shortest_ = -1;
  long head_span_longest_ = -1;
};

void Bench::fail(const std::string& message) {
  errors_++;
  if (errors_ <= kReportLimit) {
    std::printf("  cycle %ld: %s\n", cycle_, message.c_str());
  }
}

// outputs of this cycle, before the edge
void Bench::observe() {
  const int current = started_ - 1;

  if (!enable_ && top_->tx_smp_ready) {
    fail("tx_smp_ready high while enable is low");
  }

  if (static_cast<bool>(top_->claim_valid) != claim_expected_) {
    fail(std::string("claim_valid ") + (top_->claim_valid ? "high" : "low") + ", expected " +
         (claim_expected_ ? "high" : "low"));
  } else if (claim_expected_ && static_cast<int>(top_->claim_line) != claim_expected_line_) {
    fail("claim_line " + std::to_string(top_->claim_line) + ", expected " +
         std::to_string(claim_expected_line_));
  }
  if (claim_expected_) {
    claim_cycles_++;
  }
  if (top_->line_start) {
    claim_expected_ = false;
  }

  if (top_->line_start) {
    if (started_ >= static_cast<int>(schedule_.size())) {
      fail("line start beyond the case's lines");
    } else {
      if (static_cast<int>(top_->line_start_line) != schedule_[started_].line) {
        fail("line_start_line " + std::to_string(top_->line_start_line) + ", expected " +
             std::to_string(schedule_[started_].line));
      }
      if (started_ != finished_) {
        fail("line start before the previous load_done");
      }
      observed_[started_].start_cycle = cycle_;
    }
    started_++;
    last_progress_ = cycle_;
  }

  if (top_->tail_rd_en) {
    const int address = top_->tail_rd_addr;
    if (current < 0 || current >= static_cast<int>(schedule_.size())) {
      fail("tail read outside a line");
    } else if ((address >> 5) != schedule_[current].line) {
      fail("tail read of address " + std::to_string(address) + " for line " +
           std::to_string(schedule_[current].line));
    } else {
      observed_[current].reads++;
    }
  }

  if (top_->tail_wr_en) {
    const int address = top_->tail_wr_addr;
    const uint32_t data = top_->tail_wr_data;
    last_progress_ = cycle_;
    if (current < 0 || current >= static_cast<int>(schedule_.size())) {
      fail("tail write outside a line");
    } else if (address >= 256) {
      const int index = address - 256;
      if (!head_free_) {
        fail("head write while head_free is low");
      }
      observed_[current].outputs[index] = data;
      observed_[current].output_writes[index]++;
    } else if ((address >> 5) != schedule_[current].line) {
      fail("tail save to address " + std::to_string(address) + " for line " +
           std::to_string(schedule_[current].line));
    } else {
      observed_[current].tail[address & 31] = data;
      observed_[current].tail_writes[address & 31]++;
    }
  }

  for (int bank = 0; bank < 2; bank++) {
    if (!((top_->work_wr_en >> bank) & 1)) {
      continue;
    }
    last_progress_ = cycle_;
    const int word = (top_->work_wr_addr >> (9 * bank)) & 0x1FF;
    const int low = bank ^ ((word >> 4) & 1);
    const int index = 2 * word + low;
    const uint32_t data = static_cast<uint32_t>(top_->work_wr_data >> (32 * bank));
    if (!top_->body_active) {
      fail("body write while body_active is low");
    }
    if (cycle_ < work_busy_until_) {
      fail("body write while the working memory is taken");
    }
    if (index < kHeadOutputs) {
      fail("body write of z[" + std::to_string(index) + "]");
    } else if (current < 0 || current >= static_cast<int>(schedule_.size())) {
      fail("body write outside a line");
    } else {
      observed_[current].outputs[index] = data;
      observed_[current].output_writes[index]++;
    }
  }

  if (top_->head_done) {
    if (current < 0 || current >= static_cast<int>(schedule_.size())) {
      fail("head_done outside a line");
    } else {
      for (int index = 0; index < kHeadOutputs; index++) {
        if (observed_[current].output_writes[index] != 1) {
          fail("head_done before z[" + std::to_string(index) + "] was written");
          break;
        }
      }
      observed_[current].head_done = true;
    }
  }

  if (top_->body_waiting) {
    if (waiting_with_work_free_) {
      fail("body_waiting stays high with work_free high");
    }
  }

  if (top_->load_done) {
    last_progress_ = cycle_;
    if (finished_ >= started_ || finished_ >= static_cast<int>(schedule_.size())) {
      fail("load_done without a line");
    } else {
      observed_[finished_].done_cycle = cycle_;
      observed_[finished_].load_zero = top_->load_zero;
      finish_line(finished_);
      head_busy_until_ = cycle_ + 1 + schedule_[finished_].head_busy;
      work_busy_until_ = cycle_ + 1 + schedule_[finished_].work_busy;
    }
    finished_++;
  }

  if (top_->framing_fault) {
    faults_++;
  }
  if (top_->sample_dropped) {
    dropped_++;
  }
}

void Bench::finish_line(int instance) {
  const Observed& seen = observed_[instance];
  const Expected& want = expected_[instance];
  int reported = 0;
  if (seen.load_zero != want.load_zero) {
    fail("line " + std::to_string(instance) + ": load_zero " + std::to_string(seen.load_zero) + ", expected " +
         std::to_string(want.load_zero));
  }
  // a lane clocks each sample it takes, and no zero sample behind a zero history
  for (int lane = 0; lane < FE_LANES; lane++) {
    const long on = seen.lane_on[lane];
    const long active = want.active[lane];
    if (on < active || on > kClockWindow * active) {
      fail("line " + std::to_string(instance) + ": lane " + std::to_string(lane) + " clock on " +
           std::to_string(on) + " cycles for " + std::to_string(active) + " samples that need it");
    }
  }
  if (seen.reads != kPrimeReads) {
    fail("line " + std::to_string(instance) + ": " + std::to_string(seen.reads) + " tail reads");
  }
  if (!seen.head_done) {
    fail("line " + std::to_string(instance) + ": load_done without head_done");
  }
  if (seen.first_head_cycle >= 0 && seen.last_head_cycle >= 0 && seen.head_gapless) {
    const long span = seen.last_head_cycle - seen.first_head_cycle;
    head_span_shortest_ = (head_span_shortest_ < 0 || span < head_span_shortest_) ? span : head_span_shortest_;
    head_span_longest_ = span > head_span_longest_ ? span : head_span_longest_;
    if (FE_LANES == 4 && span != kLastHeadBeat - 1) {
      fail("line " + std::to_string(instance) + ": head beats 1 to " + std::to_string(kLastHeadBeat) +
           " offered without a gap taken over " + std::to_string(span) + " cycles, expected " +
           std::to_string(kLastHeadBeat - 1) + " at 4 lanes");
    }
  }
  for (int index = 0; index < kOutputs; index++) {
    if (seen.output_writes[index] != 1) {
      fail("line " + std::to_string(instance) + ": z[" + std::to_string(index) + "] written " +
           std::to_string(seen.output_writes[index]) + " times");
      if (++reported >= 4) {
        break;
      }
    } else if (seen.outputs[index] != want.outputs[index]) {
      char text[128];
      std::snprintf(text, sizeof text, "line %d: z[%d] = %08x, expected %08x", instance, index,
                    seen.outputs[index], want.outputs[index]);
      fail(text);
      if (++reported >= 4) {
        break;
      }
    }
  }
  // the memories as the FFT would read them
  for (int index = 0; index < kOutputs; index++) {
    const int bank = (index ^ (index >> 5)) & 1;
    const uint32_t stored = index < kHeadOutputs ? tail_[256 + index] : work_[bank][index >> 1];
    if (stored != want.outputs[index]) {
      char text[128];
      std::snprintf(text, sizeof text, "line %d: memory holds %08x for z[%d], expected %08x", instance,
                    stored, index, want.outputs[index]);
      fail(text);
      break;
    }
  }
  for (int index = 0; index < kTailWords; index++) {
    if (tail_[32 * want.line + index] != want.tail[index]) {
      fail("line " + std::to_string(instance) + ": tail memory word " + std::to_string(index) +
           " differs from the expected save");
      break;
    }
  }
  for (int index = 0; index < kTailWords; index++) {
    if (seen.tail_writes[index] != 1 || seen.tail[index] != want.tail[index]) {
      char text[128];
      std::snprintf(text, sizeof text, "line %d: tail word %d = %08x (%d writes), expected %08x",
                    instance, index, seen.tail[index], seen.tail_writes[index], want.tail[index]);
      fail(text);
      break;
    }
  }
}

// inputs of this cycle
void Bench::drive() {
  top_->rst_n = in_reset_ ? 0 : 1;
  top_->scan_mode = 0;
  top_->enable = enable_ ? 1 : 0;

  top_->head_free = head_free_ ? 1 : 0;
  top_->work_free = work_free_ ? 1 : 0;

  if (top_->line_start) {
    clip_scrambled_ = true;
    top_->clip_value = schedule_[started_ - 1].clip;
  } else if (top_->load_done) {
    clip_scrambled_ = false;
  }
  if (!top_->line_start) {
    if (clip_scrambled_) {
      scramble_ ^= scramble_ << 13;
      scramble_ ^= scramble_ >> 17;
      scramble_ ^= scramble_ << 5;
      top_->clip_value = scramble_ & 0x7FFF;
    } else if (started_ < static_cast<int>(schedule_.size())) {
      top_->clip_value = schedule_[started_].clip;
    }
  }

  presenting_ = !in_reset_ && next_beat_ < beats_.size() && gap_left_ == 0;
  if (presenting_) {
    const Beat& beat = beats_[next_beat_];
    top_->tx_smp_valid = 1;
    top_->tx_smp_data = beat.data;
    top_->tx_smp_line = beat.line;
    top_->tx_smp_last = beat.last;
  } else {
    top_->tx_smp_valid = 0;
    top_->tx_smp_data = 0xDEADBEEFCAFEF00Dull;
    top_->tx_smp_line = 7;
    top_->tx_smp_last = 1;
  }

  top_->tail_rd_data = tail_capture_;
}

// rules on a beat taken in this cycle
void Bench::check_transfer() {
  const Beat& beat = beats_[next_beat_];
  if (beat.instance < 0 || beat.index == 0) {
    return;
  }
  if (beat.instance >= started_) {
    fail("beat " + std::to_string(beat.index) + " of line " + std::to_string(beat.instance) +
         " taken before its line start");
    return;
  }
  if (observed_[beat.instance].reads != kPrimeReads) {
    fail("beat " + std::to_string(beat.index) + " taken while priming");
  }
  if (!head_free_) {
    fail("beat " + std::to_string(beat.index) + " taken while head_free is low");
  }
  if (beat.index >= kHeadOutputs && !top_->body_active) {
    fail("beat " + std::to_string(beat.index) + " taken without the working memory");
  }
}

void Bench::edge() {
  // tail macro: read data reach the capture flop one cycle after the macro
  tail_capture_ = tail_macro_out_;
  if (top_->tail_rd_en) {
    tail_macro_out_ = tail_[top_->tail_rd_addr];
    if (top_->tail_wr_en && top_->tail_wr_addr == top_->tail_rd_addr) {
      fail("tail read and write of one address in one cycle");
    }
  }
  if (top_->tail_wr_en) {
    tail_[top_->tail_wr_addr] = top_->tail_wr_data;
  }
  for (int bank = 0; bank < 2; bank++) {
    if ((top_->work_wr_en >> bank) & 1) {
      work_[bank][(top_->work_wr_addr >> (9 * bank)) & 0x1FF] =
          static_cast<uint32_t>(top_->work_wr_data >> (32 * bank));
    }
  }

  waiting_with_work_free_ = top_->body_waiting && work_free_;

  // each lane's root gate latches its enable at the rising edge
  const unsigned gates = top_->lane_clock_enable & ((1u << FE_LANES) - 1);
  if (gates != 0) {
    gate_cycles_++;
    if (in_reset_) {
      // the enable register is cleared by the first edge in reset
    } else if (started_ == finished_ || started_ > static_cast<int>(schedule_.size())) {
      fail("lane clock enabled outside a line");
    } else {
      for (int lane = 0; lane < FE_LANES; lane++) {
        observed_[started_ - 1].lane_on[lane] += (gates >> lane) & 1;
      }
    }
  }
  top_->clk = 1;
  top_->lane_clk = gates;
  top_->eval();
}

void Bench::cycle() {
  top_->clk = 0;
  top_->lane_clk = 0;
  top_->eval();

  // sequencer model: head_free already falls in the load_done cycle
  head_free_ = !top_->load_done && cycle_ >= head_busy_until_;
  work_free_ = cycle_ >= work_busy_until_;

  if (!in_reset_) {
    observe();
  }
  drive();
  top_->eval();

  const bool transfer = presenting_ && top_->tx_smp_ready;
  if (transfer) {
    check_transfer();
    last_progress_ = cycle_;
    const Beat& beat = beats_[next_beat_];
    if (beat.instance >= 0 && beat.instance < static_cast<int>(observed_.size())) {
      Observed& seen = observed_[beat.instance];
      if (beat.index == 1) {
        seen.first_head_cycle = cycle_;
      } else if (beat.index > 1 && beat.index <= kLastHeadBeat) {
        seen.head_gapless = seen.head_gapless && beat.gap == 0;
        if (beat.index == kLastHeadBeat) {
          seen.last_head_cycle = cycle_;
        }
      }
    }
    if (beat.instance >= 0 && beat.index == 0) {
      if (claim_expected_) {
        fail("first beat of line " + std::to_string(beat.instance) + " taken while a claim is open");
      }
      claim_expected_ = true;
      claim_expected_line_ = beat.line;
    }
  }

  edge();

  if (transfer) {
    next_beat_++;
    gap_left_ = next_beat_ < beats_.size() ? beats_[next_beat_].gap : 0;
  } else if (!presenting_ && gap_left_ > 0 && !in_reset_) {
    gap_left_--;
  }
  cycle_++;
}

int Bench::run(long expected_faults, long expected_dropped) {
  // rst_n starts high, so that the first cycle gives it a falling edge. The
  // flops behind closed clock gates are reset by that edge alone, since a
  // two-state start in reset gives them no event.
  top_->clk = 0;
  top_->lane_clk = 0;
  top_->rst_n = 1;
  top_->scan_mode = 0;
  top_->eval();

  // reset, then the sweep with enable low
  for (int count = 0; count < 6; count++) {
    cycle();
  }
  in_reset_ = false;
  gap_left_ = beats_.empty() ? 0 : beats_[0].gap;
  for (int count = 0; count < 24; count++) {
    cycle();
  }
  enable_ = true;
  last_progress_ = cycle_;

  const int lines = static_cast<int>(schedule_.size());
  while (next_beat_ < beats_.size() || finished_ < lines) {
    cycle();
    if (cycle_ - last_progress_ > kStallLimit) {
      fail("no progress for " + std::to_string(kStallLimit) + " cycles, " +
           std::to_string(next_beat_) + " beats taken, " + std::to_string(finished_) +
           " lines done");
      break;
    }
    if (errors_ > 100) {
      break;
    }
  }
  for (int count = 0; count < 64; count++) {
    cycle();
  }

  if (top_->lane_clock_enable) {
    fail("lane clocks still enabled after the last line");
  }
  if (started_ != lines || finished_ != lines) {
    fail(std::to_string(started_) + " line starts and " + std::to_string(finished_) +
         " load_done pulses for " + std::to_string(lines) + " lines");
  }
  if (faults_ != expected_faults) {
    fail(std::to_string(faults_) + " framing faults, expected " + std::to_string(expected_faults));
  }
  if (dropped_ != expected_dropped) {
    fail(std::to_string(dropped_) + " dropped beats, expected " + std::to_string(expected_dropped));
  }

  long shortest = 0;
  long longest = 0;
  for (int instance = 0; instance < finished_ && instance < lines; instance++) {
    const long span = observed_[instance].done_cycle - observed_[instance].start_cycle;
    shortest = (instance == 0 || span < shortest) ? span : shortest;
    longest = span > longest ? span : longest;
  }
  std::printf("  %d lines, %ld cycles, lane clocks on %ld cycles, line start to load_done %ld..%ld cycles, "
              "claim %ld cycles\n",
              finished_, cycle_, gate_cycles_, shortest, longest, claim_cycles_);
  if (head_span_longest_ >= 0) {
    std::printf("  head beats 1 to %d offered without a gap: taken over %ld..%ld cycles\n", kLastHeadBeat,
                head_span_shortest_, head_span_longest_);
  }
  return errors_;
}

}  // namespace

int main(int argc, char** argv) {
  const auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);

  std::vector<const char*> positional;
  for (int index = 1; index < argc; index++) {
    if (argv[index][0] != '+') {
      positional.push_back(argv[index]);
    }
  }
  if (positional.size() != 2) {
    std::fprintf(stderr, "usage: %s STIMULUS EXPECTED [+verilator+...]\n", argv[0]);
    return 2;
  }

  std::vector<Beat> beats;
  std::vector<Schedule> schedule;
  std::vector<Expected> expected;
  long faults = 0;
  long dropped = 0;
  if (!read_stimulus(positional[0], beats, schedule)) {
    std::fprintf(stderr, "cannot parse %s\n", positional[0]);
    return 2;
  }
  if (!read_expected(positional[1], faults, dropped, expected) || expected.size() != schedule.size()) {
    std::fprintf(stderr, "cannot parse %s\n", positional[1]);
    return 2;
  }

  Bench bench(context.get(), std::move(beats), std::move(schedule), std::move(expected));
  const int errors = bench.run(faults, dropped);
  std::printf("%s\n", errors == 0 ? "PASS" : ("FAIL, " + std::to_string(errors) + " errors").c_str());
  return errors == 0 ? 0 : 1;
}
