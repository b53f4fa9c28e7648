// ============================================================================
// fft_harness.cpp  loads, runs and dumps transforms through fft_tb
// ============================================================================
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <vector>

#include "Vfft_tb.h"
#include "verilated.h"

namespace {

constexpr int kWords = 1024;
constexpr int kHeadWords = 256;
constexpr int kHeadBase = 256;
constexpr long kTimeoutCycles = 4000;

struct Bench {
  std::unique_ptr<VerilatedContext> context;
  std::unique_ptr<Vfft_tb> top;
  long cycle = 0;
  int idle_faults = 0;

  Bench() : context(new VerilatedContext), top(new Vfft_tb(context.get())) {}

  // Packed [1:0] ports arrive as one integer with bank 1 in the upper half.
  // Inputs are set with the clock low, outputs are read after the rise.
  void tick() {
    top->clk = 0;
    top->eval();
    context->timeInc(1);
    top->clk = 1;
    top->eval();
    context->timeInc(1);
    ++cycle;
    if (!top->busy && !top->requests_idle) {
      ++idle_faults;
    }
    if (context->gotFinish()) {
      std::fprintf(stderr, "simulation stopped at cycle %ld\n", cycle);
      std::exit(2);
    }
  }

  void clear_requests() {
    top->start = 0;
    top->load_tail_en = 0;
    top->load_tail_addr = 0;
    top->load_tail_data = 0;
    top->load_work_en = 0;
    top->load_work_addr = 0;
    top->load_work_data = 0;
    top->dump_en = 0;
    top->dump_addr = 0;
  }
};

uint32_t junk(uint32_t seed, int address) {
  uint32_t value = seed * 2654435761u + static_cast<uint32_t>(address) * 40503u;
  return value ^ (value >> 13) ^ 0xA5A55A5Au;
}

int logical_address(int bank, int word) {
  int low_bit = ((word >> 4) & 1) ^ bank;
  return (word << 1) | low_bit;
}

}  // namespace

int main(int argc, char** argv) {
  if (argc < 3) {
    std::fprintf(stderr, "usage: %s INPUT OUTPUT [+verilator args]\n", argv[0]);
    return 2;
  }
  FILE* input = std::fopen(argv[1], "r");
  FILE* output = std::fopen(argv[2], "w");
  if (!input || !output) {
    std::fprintf(stderr, "cannot open %s or %s\n", argv[1], argv[2]);
    return 2;
  }

  Bench bench;
  bench.context->commandArgs(argc, argv);
  bench.clear_requests();

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  bench.top->rst_n = 0;
  for (int step = 0; step < 4; ++step) {
    bench.tick();
  }
  bench.top->rst_n = 1;
  bench.tick();

  int transforms = 0;
  if (std::fscanf(input, "%d", &transforms) != 1) {
    std::fprintf(stderr, "bad input header\n");
    return 2;
  }

  for (int transform = 0; transform < transforms; ++transform) {
    std::vector<uint32_t> samples(kWords);
    int idle_gap = 0;
    int reset_at = 0;
    if (std::fscanf(input, "%d %d", &idle_gap, &reset_at) != 2) {
      std::fprintf(stderr, "bad idle gap or reset cycle in transform %d\n", transform);
      return 2;
    }
    for (int index = 0; index < kWords; ++index) {
      unsigned value = 0;
      if (std::fscanf(input, "%x", &value) != 1) {
        std::fprintf(stderr, "short input in transform %d\n", transform);
        return 2;
      }
      samples[index] = value;
    }

    // ------------------------------------------------------------------------
    // Head buffer and working memory
    // ------------------------------------------------------------------------
    for (int index = 0; index < kHeadWords; ++index) {
      bench.top->load_tail_en = 1;
      bench.top->load_tail_addr = kHeadBase + index;
      bench.top->load_tail_data = samples[index];
      bench.tick();
    }
    bench.clear_requests();

    // Addresses below 256 get junk: pass 1 must take them from the head buffer.
    for (int word = 0; word < kWords / 2; ++word) {
      bench.top->load_work_en = 3;
      bench.top->load_work_addr = (word << 9) | word;
      uint64_t data = 0;
      for (int bank = 0; bank < 2; ++bank) {
        int address = logical_address(bank, word);
        uint64_t value = address < kHeadWords ? junk(transform, address) : samples[address];
        data |= value << (32 * bank);
      }
      bench.top->load_work_data = data;
      bench.tick();
    }
    bench.clear_requests();
    for (int step = 0; step < idle_gap; ++step) {
      bench.tick();
    }

    // ------------------------------------------------------------------------
    // Reset in mid-transform
    // ------------------------------------------------------------------------
    // A reset so many cycles after start, while pass 1 reads the head buffer
    // and before its first write, must leave every request idle. The
    // transform then runs again from the unchanged memories.
    if (reset_at > 0) {
      bench.top->start = 1;
      bench.tick();
      bench.top->start = 0;
      for (int step = 1; step < reset_at; ++step) {
        bench.tick();
      }
      bench.top->rst_n = 0;
      for (int step = 0; step < 4; ++step) {
        bench.tick();
      }
      bench.top->rst_n = 1;
      for (int step = 0; step < 8; ++step) {
        bench.tick();
      }
    }

    // ------------------------------------------------------------------------
    // Transform
    // ------------------------------------------------------------------------
    bench.top->start = 1;
    bench.tick();
    bench.top->start = 0;
    long busy_cycles = 0;
    long head_busy_cycles = 0;
    while (bench.top->busy) {
      ++busy_cycles;
      head_busy_cycles += bench.top->head_busy;
      if (busy_cycles > kTimeoutCycles) {
        std::fprintf(stderr, "transform %d did not finish\n", transform);
        return 2;
      }
      bench.tick();
    }
    int enable_after = bench.top->clock_enable;
    int head_after = bench.top->head_busy;
    for (int step = 0; step < 3; ++step) {
      bench.tick();
    }

    // ------------------------------------------------------------------------
    // Dump
    // ------------------------------------------------------------------------
    std::vector<uint32_t> results(kWords);
    for (int word = 0; word < kWords / 2 + 2; ++word) {
      if (word < kWords / 2) {
        bench.top->dump_en = 3;
        bench.top->dump_addr = (word << 9) | word;
      } else {
        bench.clear_requests();
      }
      bench.tick();

      // a request set before tick k is in the capture flop after tick k + 1
      int returned = word - 1;
      if (returned >= 0 && returned < kWords / 2) {
        for (int bank = 0; bank < 2; ++bank) {
          results[logical_address(bank, returned)] =
              static_cast<uint32_t>(bench.top->dump_data >> (32 * bank));
        }
      }
    }
    bench.clear_requests();

    std::fprintf(output, "transform %d busy %ld head_busy %ld enable_after %d head_after %d\n",
                 transform, busy_cycles, head_busy_cycles, enable_after, head_after);
    for (int address = 0; address < kWords; ++address) {
      std::fprintf(output, "%08x\n", results[address]);
    }
  }

  std::fprintf(output, "idle_faults %d\n", bench.idle_faults);
  bench.top->final();
  std::fclose(output);
  std::fclose(input);
  return 0;
}
