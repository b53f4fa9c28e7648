// ============================================================================
// harness.cpp  stream driver for the kernel bench
// ============================================================================
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <map>
#include <sstream>
#include <string>
#include <vector>

#include "Vkernel_bench.h"
#include "verilated.h"

namespace {

struct TxBeat {
  unsigned kind, line, index;
  uint32_t data;
};

struct RxBeat {
  unsigned line, index;
  uint32_t data;
  long gap;
  long pause;
};

struct PlannedError {
  uint32_t data;
  long delay;
  long repeat;
};

struct PendingError {
  long edge;
  unsigned line, index;
  uint32_t data;
};

class Bench {
 public:
  Bench(VerilatedContext* context, FILE* log) : top_(new Vkernel_bench{context}), log_(log) {
    // start high so the first reset is seen as a falling edge
    top_->clk = 0;
    top_->rst_n = 1;
    top_->scan_mode = 0;
    top_->enable = 0;
    top_->sweep_active = 0;
    top_->sweep_address = 0;
    top_->load_enable = 0;
    top_->load_address = 0;
    top_->load_data = 0;
    top_->tx_tone_valid = 0;
    top_->rx_tone_valid = 0;
    top_->dec_err_valid = 0;
    top_->out_tone_ready = 1;
    top_->pass_start = 0;
    top_->pass_start_line = 0;
    top_->pass_start_step = 0;
    top_->pass_start_freeze = 0;
    top_->pass_start_kernel_freeze = 0;
    top_->pass_start_zero = 0;
    top_->lines_waiting = 0;
    top_->next_line_waiting = 0;
    top_->framing_fault = 0;
    top_->sample_dropped = 0;
    top_->eval();
    top_->rst_n = 0;
    top_->eval();
  }

  ~Bench() {
    top_->final();
    delete top_;
  }

  bool Run(std::istream& script) {
    std::string text;
    while (std::getline(script, text)) {
      std::istringstream words(text);
      std::string command;
      if (!(words >> command) || command[0] == '#') continue;
      if (!Execute(command, words)) {
        std::fprintf(stderr, "harness: failed at '%s'\n", text.c_str());
        return false;
      }
    }
    std::fprintf(log_, "final %ld step %u clip %u freeze %u slice_clock_cycles %ld basis_reads_idle %ld "
                 "scan_requests %ld scan_pin_enables %ld kernel_freeze %u\n",
                 edge_, top_->step_value, top_->clip_value, top_->freeze_value, slice_clock_cycles_,
                 basis_reads_idle_, scan_requests_, scan_pin_enables_, top_->kernel_freeze_value);
    return true;
  }

 private:
  bool Execute(const std::string& command, std::istringstream& words) {
    if (command == "reset") {
      top_->rst_n = 0;
      top_->enable = 0;
      for (int cycle = 0; cycle < 5; ++cycle) Step();
      top_->rst_n = 1;
      for (int cycle = 0; cycle < 2; ++cycle) Step();
      return true;
    }
    if (command == "sweep") {
      top_->enable = 0;
      for (unsigned address = 0; address < 512; ++address) {
        top_->sweep_active = 1;
        top_->sweep_address = address;
        Step();
      }
      top_->sweep_active = 0;
      top_->sweep_address = 0;
      Step();
      top_->enable = 1;
      return true;
    }
    if (command == "mem") {
      unsigned bank, word;
      std::string data;
      words >> bank >> word >> data;
      top_->load_enable = 1u << bank;
      top_->load_address = word;
      top_->load_data = std::stoul(data, nullptr, 16);
      Step();
      top_->load_enable = 0;
      return true;
    }
    if (command == "waiting") {
      std::string mask;
      words >> mask;
      top_->lines_waiting = std::stoul(mask, nullptr, 16);
      return true;
    }
    if (command == "next_waiting") {
      unsigned value;
      words >> value;
      top_->next_line_waiting = value;
      return true;
    }
    if (command == "pass") {
      unsigned line, step, freeze, zero = 0;
      words >> line >> step >> freeze;
      if (!(words >> zero)) zero = 0;
      top_->pass_start = 1;
      top_->pass_start_line = line;
      top_->pass_start_step = step;
      top_->pass_start_freeze = freeze;
      // The bench stands in for the sequencer, whose snapshot takes the
      // kernel mask from KERNEL_FREEZE at the line start.
      top_->pass_start_kernel_freeze = top_->kernel_freeze_value;
      top_->pass_start_zero = zero;
      Step();
      top_->pass_start = 0;
      top_->pass_start_zero = 0;
      return true;
    }
    if (command == "tx") {
      TxBeat beat;
      std::string data;
      words >> beat.kind >> beat.line >> beat.index >> data;
      beat.data = std::stoul(data, nullptr, 16);
      tx_queue_.push_back(beat);
      return true;
    }
    if (command == "rx") {
      RxBeat beat;
      std::string data;
      words >> beat.line >> beat.index >> data >> beat.gap;
      if (!(words >> beat.pause)) beat.pause = 0;
      beat.data = std::stoul(data, nullptr, 16);
      rx_queue_.push_back(beat);
      return true;
    }
    if (command == "err") {
      unsigned line, index;
      PlannedError planned;
      std::string data;
      words >> line >> index >> data >> planned.delay;
      if (!(words >> planned.repeat)) planned.repeat = -1;
      planned.data = std::stoul(data, nullptr, 16);
      plan_[Key(line, index)].push_back(planned);
      return true;
    }
    if (command == "errnow") {
      PendingError error;
      std::string data;
      words >> error.line >> error.index >> data;
      error.data = std::stoul(data, nullptr, 16);
      error.edge = edge_ + 1;
      pending_.push_back(error);
      return true;
    }
    if (command == "outready") {
      words >> ready_percent_ >> random_state_;
      return true;
    }
    if (command == "framing" || command == "sdrop") {
      long count;
      words >> count;
      for (long cycle = 0; cycle < count; ++cycle) {
        top_->framing_fault = command == "framing";
        top_->sample_dropped = command == "sdrop";
        Step();
      }
      top_->framing_fault = 0;
      top_->sample_dropped = 0;
      return true;
    }
    if (command == "wait") {
      long count;
      words >> count;
      for (long cycle = 0; cycle < count; ++cycle) Step();
      return true;
    }
    if (command == "drain") {
      long extra;
      words >> extra;
      long limit = edge_ + 400000;
      while (!tx_queue_.empty() || !rx_queue_.empty() || !pending_.empty() || top_->out_tone_valid) {
        Step();
        if (edge_ > limit) return false;
      }
      for (long cycle = 0; cycle < extra; ++cycle) Step();
      return true;
    }
    if (command == "until_tx") {
      long limit = edge_ + 400000;
      while (!tx_queue_.empty()) {
        Step();
        if (edge_ > limit) return false;
      }
      return true;
    }
    if (command == "scan") {
      unsigned value;
      words >> value;
      top_->scan_mode = value;
      return true;
    }
    if (command == "until_idle") {
      long limit = edge_ + 400000;
      while (top_->pass_active) {
        Step();
        if (edge_ > limit) return false;
      }
      return true;
    }
    if (command == "mark") {
      std::string rest;
      std::getline(words, rest);
      std::fprintf(log_, "mark %ld%s\n", edge_, rest.c_str());
      std::fprintf(log_, "slices %ld %ld %ld %ld\n", edge_, slice_cycles_[0], slice_cycles_[1], slice_cycles_[2]);
      return true;
    }
    std::fprintf(stderr, "harness: unknown command %s\n", command.c_str());
    return false;
  }

  static unsigned Key(unsigned line, unsigned index) { return line * 512 + index; }

  unsigned NextRandom() {
    random_state_ = random_state_ * 1103515245u + 12345u;
    return (random_state_ >> 16) % 100;
  }

  void Drive() {
    // transmit tones in order
    top_->tx_tone_valid = !tx_queue_.empty();
    if (!tx_queue_.empty()) {
      const TxBeat& beat = tx_queue_.front();
      top_->tx_tone_kind = beat.kind;
      top_->tx_tone_line = beat.line;
      top_->tx_tone_index = beat.index;
      top_->tx_tone_data = beat.data;
    }

    // received tones no earlier than their gap after the transmit tone
    bool rx_allowed = false;
    if (!rx_queue_.empty()) {
      const RxBeat& beat = rx_queue_.front();
      if (beat.gap < 0) {
        rx_allowed = true;
      } else {
        auto sent = tx_edge_.find(Key(beat.line, beat.index));
        rx_allowed = sent != tx_edge_.end() && edge_ + 1 >= sent->second + beat.gap;
      }
      rx_allowed = rx_allowed && edge_ + 1 >= last_rx_edge_ + beat.pause;
      top_->rx_tone_line = beat.line;
      top_->rx_tone_index = beat.index;
      top_->rx_tone_data = beat.data;
    }
    top_->rx_tone_valid = rx_allowed;

    // errors at their planned edge
    top_->dec_err_valid = 0;
    for (size_t position = 0; position < pending_.size(); ++position) {
      if (pending_[position].edge <= edge_ + 1) {
        top_->dec_err_valid = 1;
        top_->dec_err_line = pending_[position].line;
        top_->dec_err_index = pending_[position].index;
        top_->dec_err_data = pending_[position].data;
        error_slot_ = position;
        break;
      }
    }

    top_->out_tone_ready = ready_percent_ >= 100 ? 1 : NextRandom() < ready_percent_;
  }

  void Step() {
    Drive();
    top_->clk = 0;
    top_->eval();

    bool tx_transfer = top_->tx_tone_valid && top_->tx_tone_ready;
    bool rx_transfer = top_->rx_tone_valid && top_->rx_tone_ready;
    bool error_transfer = top_->dec_err_valid && top_->dec_err_ready;
    bool out_transfer = top_->out_tone_valid && top_->out_tone_ready;
    if (top_->out_tone_valid && visible_edge_ < 0) visible_edge_ = edge_;
    unsigned out_kind = top_->out_tone_kind, out_line = top_->out_tone_line;
    unsigned out_index = top_->out_tone_index;
    uint32_t out_data = top_->out_tone_data;
    if (top_->slice_clock_enable) ++slice_clock_cycles_;
    for (int slice = 0; slice < 3; ++slice) {
      if ((top_->slice_clock_enable >> slice) & 1) ++slice_cycles_[slice];
    }
    if (!top_->pass_active && top_->work_read_enable) ++basis_reads_idle_;
    if (top_->scan_mode && top_->slice_macro_request) ++scan_requests_;
    if (top_->scan_mode && top_->macro_pin_enable) ++scan_pin_enables_;
    bool pass_before = top_->pass_active;

    top_->clk = 1;
    top_->eval();
    ++edge_;

    if (tx_transfer) {
      const TxBeat beat = tx_queue_.front();
      tx_queue_.pop_front();
      if (beat.kind == 0) tx_edge_[Key(beat.line, beat.index)] = edge_;
      std::fprintf(log_, "tx %ld %u %u %u %08x\n", edge_, beat.kind, beat.line, beat.index, beat.data);
    }
    if (rx_transfer) {
      const RxBeat beat = rx_queue_.front();
      rx_queue_.pop_front();
      if (beat.gap >= 0) tx_edge_.erase(Key(beat.line, beat.index));
      last_rx_edge_ = edge_;
      std::fprintf(log_, "rx %ld %u %u %08x\n", edge_, beat.line, beat.index, beat.data);
    }
    if (error_transfer) {
      const PendingError error = pending_[error_slot_];
      pending_.erase(pending_.begin() + static_cast<long>(error_slot_));
      std::fprintf(log_, "err %ld %u %u %08x\n", edge_, error.line, error.index, error.data);
    }
    if (out_transfer) {
      std::fprintf(log_, "out %ld %ld %u %u %u %08x\n", edge_, visible_edge_, out_kind, out_line, out_index,
                   out_data);
      visible_edge_ = -1;
      if (out_kind == 0) {
        auto planned = plan_.find(Key(out_line, out_index));
        if (planned != plan_.end() && !planned->second.empty()) {
          PlannedError next = planned->second.front();
          planned->second.pop_front();
          if (next.delay >= 0) pending_.push_back({edge_ + next.delay, out_line, out_index, next.data});
          if (next.repeat >= 0) pending_.push_back({edge_ + next.repeat, out_line, out_index, next.data});
        }
      }
    }
    if (top_->pass_active != pass_before) std::fprintf(log_, "pass %ld %u\n", edge_, top_->pass_active);
  }

  Vkernel_bench* top_;
  FILE* log_;
  long edge_ = 0;
  long visible_edge_ = -1;
  long last_rx_edge_ = 0;
  long slice_clock_cycles_ = 0;
  long slice_cycles_[3] = {0, 0, 0};
  long basis_reads_idle_ = 0;
  long scan_requests_ = 0;
  long scan_pin_enables_ = 0;
  unsigned ready_percent_ = 100;
  unsigned random_state_ = 1;
  size_t error_slot_ = 0;
  std::deque<TxBeat> tx_queue_;
  std::deque<RxBeat> rx_queue_;
  std::vector<PendingError> pending_;
  std::map<unsigned, std::deque<PlannedError>> plan_;
  std::map<unsigned, long> tx_edge_;
};

}  // namespace

int main(int argc, char** argv) {
  VerilatedContext context;
  context.commandArgs(argc, argv);
  if (argc < 3) {
    std::fprintf(stderr, "usage: %s SCRIPT LOG [verilator options]\n", argv[0]);
    return 2;
  }
  std::ifstream script(argv[1]);
  FILE* log = std::fopen(argv[2], "w");
  if (!script || !log) {
    std::fprintf(stderr, "harness: cannot open %s or %s\n", argv[1], argv[2]);
    return 2;
  }
  bool passed;
  {
    Bench bench(&context, log);
    passed = bench.Run(script);
  }
  std::fclose(log);
  return passed ? 0 : 1;
}
