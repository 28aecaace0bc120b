#pragma once

#include "model.h"
#include "sim.h"

#include <cstdint>
#include <memory>
#include <vector>

struct SatScratch;

enum SatMode { THREE_VALUED, TWO_VALUED, TEST_FREE };
enum SatStatus { SAT_FOUND = 10, SAT_UNSAT = 20, SAT_ABORTED = 0, SAT_NO_PATH = -1, SAT_X_BLOCKED = -2 };

// Care bits of a load: per flop -1 (free), 0 or 1, the two resets and the driven inputs
struct Cube {
    std::vector<int8_t> load;
    int8_t rst = -1, reg_rst = -1;
    std::vector<int8_t> driven;  // per driven input, empty when every one is free
    uint32_t macro_targets = 0;  // macros whose own read the pattern tests, so their bypass stays off
};

struct SatAnswer {
    int status = SAT_ABORTED;
    bool macro_unknown = false;  // an unknown macro read was among the sources
    bool x_seen = false;         // an X source was in the cone, so unsat is no proof of redundancy
    bool complete = true;        // every observation point was encoded
    Cube cube;
};

// Number of sources in the fanin of each flop's inputs, used to pick cheap observation points
std::vector<int> flop_support_sizes(const Model &model);
std::vector<uint8_t> macro_fed_flops(const Model &model);

class SatGenerator {
public:
    SatGenerator(const Model &model, const std::vector<std::vector<bool>> &masked, const std::vector<int> &support);
    ~SatGenerator();
    // With a cube given, its care bits are assumed. With a limit, only that many observation
    // points are encoded, the ones of smallest fanin, so an UNSAT answer proves nothing.
    SatAnswer generate(const Protocol &protocol, const SimFault &fault, SatMode mode, const Cube *fixed, int conflicts,
                       int observe_limit = 0);
    // A load under which each macro in the mask reads back at pulse 2 the word written at pulse 1
    SatAnswer macro_access(const Protocol &protocol, uint32_t macros, uint64_t seed, int conflicts);

private:
    const Model &model;
    const std::vector<std::vector<bool>> &masked;
    const std::vector<int> &support;
    std::vector<uint8_t> macro_fed;
    std::unique_ptr<SatScratch> scratch;
};
