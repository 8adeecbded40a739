// ============================================================================
// simulate.h      Good-machine and fault simulation runs
// ============================================================================

#pragma once

#include "design.h"
#include "faults.h"
#include "program.h"

#include <string>
#include <vector>

struct SegmentCount {
    long strobed = 0;       // S marks
    long compared = 0;      // L and H in the completed program
    long masked = 0;        // S marks the good machine left X
    long macro_fed = 0;     // of those, defined once the stand-ins give 0
    long read_back = 0;     // S marks X with every stand-in output X, and defined now
};

struct GoodRun {
    std::vector<SegmentCount> segments;
    std::vector<std::string>  mismatches;
    long                      races = 0;
    std::vector<std::string>  race_names;
    long                      oscillations = 0;
    double                    seconds = 0;
    long                      tester_cycles = 0;
};

// Fills the S marks of the program in place. Rules named in skipped_rules
// are left out of the stand-in, which only the directed macro check asks for.
GoodRun run_good(const Design& design, TesterProgram& program, bool count_macro_fed, unsigned skipped_rules = 0);

struct BistEnableEdge {
    int    segment;
    long   tester_cycle;
    double time;
    double change;      // time of the nearest BIST_EN change, or of the edge where BIST_EN is X
    int    macro;
    int    port;
    bool   shift;       // scan_en high at the edge
};

// Macro clock edges with the memory enable not defined off that lie within
// one cycle of a change of that port's BIST_EN, in the good machine
std::vector<BistEnableEdge> find_bist_enable_edges(const Design& design, const TesterProgram& program);

struct FaultResult {
    bool detected = false;
    int  segment = -1;
    int  pattern = -1;
    long cycle = -1;
    bool excited = false;
    bool reached_state = false;
    bool reached_masked = false;
};

struct FaultRunOptions {
    int                      threads = 1;
    int                      width = 4;         // widest group: 64 times this, less the good machine
    std::vector<std::string> segments;   // strobes counted only here, empty for all
    bool                     verbose = true;
    long                     chunk_cycles = 2048;   // regrouping may follow each chunk
    bool                     churn = false;         // regroup at every boundary, for the self-test
};

struct FaultRunStatistics {
    double seconds = 0;
    int    groups = 0;
    long   group_cycles = 0;
    long   oscillations = 0;   // faulty state bits set to X after too many passes
};

std::vector<FaultResult> run_faults(const Design& design, const TesterProgram& program,
                                    const std::vector<Fault>& faults, const FaultRunOptions& options,
                                    FaultRunStatistics& statistics);

// Good-machine level of every net at each capture edge of a segment: one row
// at the strobe before the edge and one after the rising clock, written to
// PREFIX.bin (a byte a net, 0, 1 or 2 for X), PREFIX.nets and PREFIX.index
long write_capture_frames(const Design& design, const TesterProgram& program, const std::string& segment,
                          const std::string& prefix);
