#pragma once

#include "faults.h"
#include "model.h"
#include "sat.h"
#include "sim.h"

#include <array>

#include <chrono>
#include <cstdint>
#include <memory>
#include <string>
#include <vector>

struct Pattern {
    int cls = STUCK;
    int clock = CLK;
    std::string pulses;
    int rst = 1, reg_rst = 1;
    std::vector<uint8_t> driven;  // per driven input, 0 or 1
    std::vector<uint8_t> load;    // per flop, 0 or 1
    std::vector<uint8_t> expect;  // per flop, 0, 1 or 2 = X
    int toggles = 0;
};

struct Options {
    std::string model, masks, patterns, faults, log;
    uint64_t seed = 1;
    int threads = 1;
    bool classes[4] = {true, true, true, true};  // chain, stuck, transition, macro
    double time_limit = 0;
    int batch_floor = 16;      // random batches stop below this many new detections
    int transition_floor = 4;
    int macro_floor = 4;
    int max_random_batches = 200;
    int compaction_tries = 0;
    int compaction_conflicts = 100;
    int observe_first = 1;
    int observe_first_macro = 4;
    int sat_conflicts = 20000;
    int macro_conflicts = 1000;
    int transition_conflicts = 1000;
    int transition_attempts = 20000;
    double progress_interval = 30;
    bool compaction = true;
    bool assume_controls = true;   // first attempt with the control flops at their fill
    bool retry_aborted = true;     // second attempt on every observation point after an abort
    int abort_pass_conflicts = 0;  // one more attempt for each target a phase left aborted, 0 for none
};

enum Reach : uint8_t { REACH_FLOP = 1, REACH_MACRO = 2, REACH_PORT = 4 };

class Random {
public:
    explicit Random(uint64_t seed) : state(seed * 0x9e3779b97f4a7c15ull + 0x632be59bd9b4e019ull) {}
    uint64_t next()
    {
        uint64_t z = (state += 0x9e3779b97f4a7c15ull);
        z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ull;
        z = (z ^ (z >> 27)) * 0x94d049bb133111ebull;
        return z ^ (z >> 31);
    }

private:
    uint64_t state;
};

class Engine {
public:
    Engine(const Model &model, FaultList &faults, const Options &options, const std::vector<std::vector<bool>> &masked);
    void run();
    const std::vector<Pattern> &patterns() const { return pattern_list; }
    void print(const std::string &line);
    double elapsed() const;
    void save_log(const std::string &path) const;

private:
    const Model &model;
    FaultList &faults;
    const Options &options;
    const std::vector<std::vector<bool>> &masked;
    std::vector<Pattern> pattern_list;
    std::vector<std::unique_ptr<FaultSimulator>> simulators;
    std::vector<int> support;
    std::vector<std::unique_ptr<SatGenerator>> generators;
    std::vector<std::array<uint8_t, 12>> status;  // per group and protocol
    std::vector<uint8_t> macro_unknown;
    std::vector<uint8_t> reach;  // per group, where the fault site leads in one frame
    Random random;
    std::chrono::steady_clock::time_point start;
    std::vector<std::string> log_lines;

    bool stuck_model(int group) const { return faults.faults[faults.groups[group][0]].model <= SA1; }
    std::vector<int> open_groups(bool stuck) const;
    std::vector<uint8_t> observe_mask(const Protocol &protocol, bool stuck) const;
    int commit(Block &block, const std::vector<int> &groups, bool stuck, uint64_t keep_extra, bool keep_all);
    void chain_test();
    void random_phase(int cls, int clock, bool stuck);
    void deterministic_phase(int cls, int clock, bool stuck);
    void abort_pass(const Protocol &protocol, const std::vector<int> &queue, const std::vector<int> &full_limit, bool stuck);
    bool macro_candidate(int group) const;
    void macro_random_phase(bool stuck);
    void local_redundancy();
    void compute_reach();
    void cross_simulate(size_t first_pattern, bool stuck);
    void fill_block(Block &block, const std::vector<Cube> &cubes);
    void pack_block(Block &block, size_t first, size_t count) const;
    void conclude(bool stuck);
    void compact();
    void tester_time(long &cycles, double &microseconds) const;
    bool out_of_time() const;
    void report_coverage(const std::string &title);
};

void write_patterns(const std::string &path, const Model &model, const std::vector<Pattern> &patterns);
void write_faults(const std::string &path, const Model &model, const FaultList &faults);
