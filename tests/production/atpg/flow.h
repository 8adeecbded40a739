// ============================================================================
// flow.h      Pattern generation over the whole fault list
// ============================================================================

#pragma once

#include "cubes.h"
#include "faults.h"
#include "model.h"
#include "patterns.h"

#include <atomic>
#include <cstdint>
#include <mutex>
#include <string>
#include <thread>
#include <vector>

enum class Verdict : uint8_t { NotTargeted, Detected, Untestable, Aborted };

struct FaultState {
    Verdict verdict = Verdict::NotTargeted;
    int     pattern = -1;
    bool    targeted = false;
    bool    shift = false;    // on the clock path of a chain cell
};

struct FlowOptions {
    int      threads = 1;
    int      conflict_limit = 10000;
    uint64_t seed = 0;
    int      batch = 256;
    bool     verbose = true;
    std::string trace;    // a line per SAT search, when given
};

struct FlowResult {
    std::vector<Pattern>    patterns;
    std::vector<FaultState> faults;
    long   targeted = 0;
    long   cubes = 0;
    long   shift_faults = 0;
    long   compacted = 0;           // cubes found again under an open pattern's bits
    long   initial_bits_held = 0;   // load bits of the initial patterns changed to the held levels
    int    initial_patterns = 0;
    int    initial_kept = 0;
    int    generated_patterns = 0;
    double seconds = 0;
    std::vector<std::pair<int, long>> curve;   // detected faults by the first N patterns kept
};

// Faults whose stuck value stops the shift clock of a chain cell (flop or
// lockup latch): the cell's own clock pins and, back from them, the output and
// input of each one-input cell (buffer, inverter, pad) and the output and
// clock inputs of each clock gate that drives the clock net. Such a fault
// stops the load that the capture frame assumes. `unfollowed` counts the
// cells with several other inputs where the walk stops at the output.
std::vector<char> clock_path_faults(const Design& design, const Chains& chains, const std::vector<Fault>& faults,
                                    long* unfollowed = nullptr);

FlowResult run_flow(const Model& model, const std::vector<Fault>& faults, const std::vector<Pattern>& initial,
                    const FlowOptions& options);

// Lowest-numbered detecting pattern of every listed fault, -1 where none
std::vector<int> simulate_patterns(const Model& model, const std::vector<FaultSite>& sites,
                                   const std::vector<Pattern>& patterns, const std::vector<char>& wanted, int threads);

template <typename Work>
void parallel_for(int count, int threads, Work&& work) {
    std::atomic<int> next{0};
    std::string error;
    std::mutex lock;
    auto worker = [&](int thread) {
        try {
            while (true) {
                int item = next++;
                if (item >= count) break;
                work(item, thread);
            }
        } catch (const std::exception& failure) {
            std::lock_guard<std::mutex> guard(lock);
            if (error.empty()) error = failure.what();
            next = count;
        }
    };
    std::vector<std::thread> pool;
    for (int t = 0; t < threads; ++t) pool.emplace_back(worker, t);
    for (auto& thread : pool) thread.join();
    if (!error.empty()) throw std::runtime_error(error);
}
