// ============================================================================
// cubes.h      Test cubes by SAT over a fault's cone
// ============================================================================

#pragma once

#include "model.h"
#include "simulate.h"

#include <cstdint>
#include <vector>

enum class Outcome : uint8_t { Cube, Untestable, Aborted };

// Specified bits of a test, by free variable
struct Cube {
    std::vector<std::pair<int, int8_t>> bits;
};

struct CubeResult {
    Outcome outcome = Outcome::Aborted;
    Cube    cube;
    long    conflicts = 0;
    int     cone = 0;
    int     support = 0;
    int     local = 0;
    double  seconds = 0;
};

class CubeFinder {
public:
    CubeFinder(const Model& model, int conflict_limit);

    // Levels in `fixed` (by free variable, 2 where open) bind the search,
    // and an untestable outcome then holds only under them
    CubeResult find(const FaultSite& site, const std::vector<int8_t>* fixed = nullptr);

    // True where the cube, with every other variable unknown, detects
    bool confirms(const FaultSite& site, const Cube& cube);

private:
    CubeResult search(const FaultSite& site, int targets, const std::vector<int8_t>* fixed);
    void collect(const FaultSite& site, int targets = 0);
    uint64_t local_detect(const FaultSite& site, const std::vector<Lanes>& free_lanes);

    const Model&     model_;
    int              conflict_limit_;
    std::vector<int> mark_;        // 1 in the support, 2 in the cone that reaches an observation
    std::vector<int> local_;       // support and cone, in node order
    std::vector<int> cone_;
    std::vector<int> support_free_;
    std::vector<int> observed_;
    int              reachable_ = 0;    // observation points in the whole cone
    std::vector<Lanes> good_, faulty_;
    std::vector<int> target_;     // observation points the formula asks for, by stamp
    int              stamp_ = 0;
};
