// ============================================================================
// faults.h      Stuck-at faults on cell pins
// ============================================================================

#pragma once

#include "design.h"

#include <string>
#include <vector>

struct Fault {
    int         instance;
    int         pin;       // index into the instance's pin sites
    int         stuck;     // 0 or 1
    std::string name;
};

struct Universe {
    std::vector<Fault> faults;
    int                cells = 0;
    int                pins = 0;
};

Universe fault_universe(const Design& design);
std::vector<Fault> read_fault_list(const Design& design, const std::string& path);
std::string fault_module(const std::string& instance);
