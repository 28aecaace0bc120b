#pragma once

#include "model.h"

#include <cstdint>
#include <functional>
#include <memory>
#include <string>
#include <vector>

enum PatternClass { CHAIN_TEST = 0, STUCK = 1, TRANSITION = 2, MACRO = 3 };

struct Step {
    bool fall = false;
    bool macros = false;   // macros clock at this step
    bool settled = false;  // first pulse after the load, so multicycle paths have arrived
};

// Values a net can take as known in three-valued capture, over every load: bit 0 known 0, bit 1 known 1
struct KnownMap {
    std::vector<std::vector<uint8_t>> nets;    // per step
    std::vector<std::vector<uint8_t>> states;  // per step + 1
    std::vector<std::vector<uint8_t>> unknown_fed, unknown_fed_states;  // an X source in the fanin
};

struct Protocol {
    int cls = STUCK;
    int clock = CLK;
    std::string pulses;
    std::vector<Step> steps;
    std::vector<int> first_step;  // per pulse
    int launch_pulse = -1;        // at-speed launch, -1 for none
    std::shared_ptr<const KnownMap> known;
};

Protocol make_protocol(const Model &model, int cls, int clock);

// Written words of one macro in one pattern lane; everything not listed is X
struct MacroLane {
    std::vector<int> addresses;
    std::vector<std::vector<uint8_t>> words;  // 0, 1, 2 = X
};

struct MacroState {
    std::vector<MacroLane> lanes;  // 64
    std::vector<Word> read;        // registered read data per bit
};

// Good machine of up to 64 patterns of one protocol
struct Block {
    Protocol protocol;
    int count = 0;
    std::vector<Word> load;  // per flop
    Word rst, reg_rst;
    std::vector<Word> driven;  // per driven input, empty without them
    std::vector<std::vector<Word>> frames;        // per step, net values before it
    std::vector<std::vector<Word>> states;        // per step + 1, flop states
    std::vector<std::vector<MacroState>> macros;  // per step, state before it
};

// Inputs held through the capture; a driven input left out of driven stays X
struct CaptureConstants {
    Word test_mode, scan_en, trst;
    std::vector<Word> driven;
};

// Load of a control flop where the solver leaves it free: the input hold on, and every bypass on
// but those of the macros whose own read a macro pattern tests; -1 for other flops
int control_fill(const Model &model, int flop, int cls, uint32_t macro_targets);

void set_sources(const Model &model, const std::vector<Word> &states, const std::vector<MacroState> *macros, Word rst, Word reg_rst,
                 const CaptureConstants &constants, std::vector<Word> &values);
// With previous given, a multicycle pin reads X where its net changed since the step before
void evaluate_gates(const Model &model, std::vector<Word> &values, const std::vector<Word> *previous = nullptr);
void simulate_block(const Model &model, Block &block);
Word flop_next(Word d, Word se, Word si, Word enable, Word state, bool has_scan, bool gated);
uint8_t known_mux(uint8_t select, uint8_t when1, uint8_t when0);
uint8_t known_flop_next(uint8_t d, uint8_t se, uint8_t si, uint8_t enable, uint8_t state, bool has_scan, bool gated);
void evaluate_known(const Program &program, uint8_t *registers);
MacroState initial_macro_state(const Macro &macro);
void macro_step(const Macro &macro, const std::function<Word(int)> &value, MacroState &state, uint64_t lanes);

// FAULT SIMULATION

struct SimFault {
    int instance;
    int pin;
    int net;
    bool output;
    int model;  // 0 sa0, 1 sa1, 2 str, 3 stf
};

struct FaultResult {
    uint64_t detected = 0;
    uint64_t possible = 0;
    int lane = -1;
    int observer = -1;
};

class FaultSimulator {
public:
    FaultSimulator(const Model &model);
    // observe: per flop, whether its state is compared in this block
    // The lane named in the result is the first that detects, or with last_lane the last
    FaultResult run(const Block &block, const std::vector<uint8_t> &observe, const SimFault &fault, bool last_lane = false);

private:
    const Model &model;
    std::vector<Word> value;
    std::vector<uint32_t> stamp;
    uint32_t epoch = 0;
    std::vector<std::vector<int>> buckets;
    std::vector<uint32_t> gate_stamp;
    std::vector<uint32_t> flop_stamp;
    std::vector<int> touched_flops;
    std::vector<uint32_t> macro_stamp;
    std::vector<int> touched_macros;
    std::vector<Word> registers;
    // faulty values of multicycle nets at the last step run
    std::vector<Word> through_value;
    std::vector<uint32_t> through_stamp;
    std::vector<int> through_set, through_last;
    int through_step = -1;
    uint32_t through_epoch = 0;

    Word get(int net, const std::vector<Word> &good) const { return stamp[net] == epoch ? value[net] : good[net]; }
    void set(int net, Word w, const std::vector<Word> &good, int step_has_macros);
};

void parallel_for(int count, int threads, const std::function<void(int index, int thread)> &body);
