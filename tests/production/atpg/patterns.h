// ============================================================================
// patterns.h      Pattern file between generator and program writer
// ============================================================================

#pragma once

#include "model.h"
#include "simulate.h"

#include <cstdint>
#include <string>
#include <vector>

// One capture pattern: the level of every free variable
struct Pattern {
    int                 number = 0;
    int                 targets = 0;
    std::vector<int8_t> level;
};

void write_patterns(const std::string& path, const Model& model, const std::vector<Pattern>& patterns);
std::vector<Pattern> read_patterns(const std::string& path, const Model& model);

// Up to 64 patterns from `first` as one block
Block make_block(const Model& model, const std::vector<Pattern>& patterns, size_t first);

// Marsaglia's xorshift64 with Vigna's multiplier; a draw is the product's top bit
class Xorshift64Star {
public:
    explicit Xorshift64Star(uint64_t seed);
    uint64_t next();
    int bit() { return static_cast<int>(next() >> 63); }

private:
    uint64_t state_;
};
