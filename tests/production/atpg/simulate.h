// ============================================================================
// simulate.h      Bit-parallel good and faulty machines in the frame
// ============================================================================

#pragma once

#include "model.h"
#include "rails.h"

#include <cstdint>
#include <vector>

constexpr int LANES = 64;

// Levels of the free variables for up to 64 patterns, one lane each
struct Block {
    std::vector<Lanes> free;    // by free variable
    uint64_t           used = 0;
};

Lanes evaluate_node(const Model& model, int node, const Lanes* in);

// Good levels of every node for one block
void simulate_good(const Model& model, const Block& block, std::vector<Lanes>& good);

// Propagates one fault from its site through the graph, reading the good
// levels, and returns the lanes where an observation point differs
class FaultPropagator {
public:
    explicit FaultPropagator(const Model& model);

    uint64_t detect(const FaultSite& site, const std::vector<Lanes>& good, uint64_t used);

    // Nodes whose faulty level differed from the good one in the last call
    const std::vector<int>& touched() const { return touched_; }

private:
    const Model&          model_;
    std::vector<Lanes>    faulty_;
    std::vector<int>      stamp_;
    std::vector<int>      queued_;
    std::vector<int>      heap_;
    std::vector<int>      touched_;
    int                   current_ = 0;
};
