#include "engine.h"

#include <algorithm>
#include <cstdio>

namespace {

// Outcome of one protocol for one collapsed class
enum Outcome : uint8_t { UNTRIED = 0, GENERATED, ONLY_WITH_X, ONLY_WITH_TEST_FREE, NEVER, GAVE_UP, NO_PATH, NOT_VERIFIED, X_BLOCKED };

int slot(int cls, int clock) { return (cls - 1) * 3 + clock; }

const char *phase_name(int cls, bool stuck)
{
    if (cls == MACRO) return stuck ? "macro stuck-at" : "macro transition";
    return stuck ? "stuck" : "transition";
}

}  // namespace

// Repeat fill: a free bit takes the care bit before it on the chain, 0 at the head. A free control
// flop takes its own fill instead, and a free driven input 0.
void Engine::fill_block(Block &block, const std::vector<Cube> &cubes)
{
    block.count = (int)cubes.size();
    block.load.assign(model.flops.size(), const_word(0));
    uint64_t rst = 0, reg_rst = 0;
    std::vector<uint64_t> driven(model.driven_ports.size(), 0);
    for (size_t lane = 0; lane < cubes.size(); lane++) {
        const Cube &cube = cubes[lane];
        for (const Chain &chain : model.chains) {
            int last = 0;
            for (int position = 0; position < chain.length; position++) {
                int f = chain.flops[position];
                int v = cube.load[f] >= 0 ? cube.load[f] : last;
                if (cube.load[f] < 0 && model.flops[f].control) v = control_fill(model, f, block.protocol.cls, cube.macro_targets);
                last = v;
                if (v) block.load[f] = known_word(known1(block.load[f]) | (1ull << lane));
            }
        }
        if (cube.rst != 0) rst |= 1ull << lane;
        if (cube.reg_rst != 0) reg_rst |= 1ull << lane;
        for (size_t i = 0; i < cube.driven.size() && i < driven.size(); i++)
            if (cube.driven[i] == 1) driven[i] |= 1ull << lane;
    }
    block.rst = known_word(rst);
    block.reg_rst = known_word(reg_rst);
    block.driven.clear();
    for (uint64_t bits : driven) block.driven.push_back(known_word(bits));
}

// The macro class targets what a known macro read could reach: faults seen only through flops fed by
// macro reads, and faults that reach a macro input
bool Engine::macro_candidate(int group) const
{
    if (macro_unknown[group] || (reach[group] & REACH_MACRO)) {
        bool stuck = stuck_model(group);
        for (int clock = 0; clock < 3; clock++) {
            uint8_t s = status[group][slot(stuck ? STUCK : TRANSITION, clock)];
            if (s == GENERATED || s == NOT_VERIFIED || s == GAVE_UP) return false;
        }
        return true;
    }
    return false;
}

void Engine::deterministic_phase(int cls, int clock, bool stuck)
{
    Protocol protocol = make_protocol(model, cls, clock);
    int here = slot(cls, clock);
    std::vector<int> queue;
    int implied = 0;
    for (int g : open_groups(stuck)) {
        if (status[g][here] != UNTRIED) continue;
        if (cls == MACRO && !macro_candidate(g)) continue;
        // The capture frame of a launch-on-capture test is a stuck-at test of the same site from the
        // launched state, so a site proved untestable for stuck-at on this clock needs no solver here.
        // Only for clocks without a falling-edge flop, whose capture frame has a single step.
        if (cls == TRANSITION && protocol.steps.size() == 2) {
            int id = faults.groups[g][0];
            int twin = id - faults.faults[id].model + (faults.faults[id].model == STR ? SA0 : SA1);
            uint8_t s = status[faults.group_of[twin]][slot(STUCK, clock)];
            if (faults.faults[twin].cls == UD || s == X_BLOCKED || s == ONLY_WITH_X || s == NEVER || s == NO_PATH) {
                status[g][here] = X_BLOCKED;
                if (macro_unknown[faults.group_of[twin]]) macro_unknown[g] = 1;
                implied++;
                continue;
            }
        }
        queue.push_back(g);
    }
    if (implied) print("  " + std::to_string(implied) + " classes untestable on this clock by their stuck-at site");
    int budget = cls == TRANSITION ? options.transition_attempts : -1;
    int attempts = 0;
    auto target_of = [&](int g) {
        for (int id : faults.groups[g])
            if (faults.faults[id].cls == OPEN) return id;
        return faults.groups[g][0];
    };

    int conflicts = cls == MACRO ? options.macro_conflicts : cls == TRANSITION ? options.transition_conflicts : options.sat_conflicts;
    // The control flops at their fill, assumed in the first attempt; the second leaves them free
    Cube controls;
    bool any_control = false;
    controls.load.assign(model.flops.size(), -1);
    for (size_t f = 0; f < model.flops.size(); f++)
        if (model.flops[f].control) {
            controls.load[f] = (int8_t)control_fill(model, (int)f, cls, 0);
            any_control = true;
        }
    bool assume = options.assume_controls && cls != MACRO && any_control;
    double sat_time = 0, sim_time = 0;
    int generated = 0, unsat = 0, blocked = 0, no_path = 0, aborted = 0, unverified = 0, merged = 0, detected_total = 0;
    size_t first_pattern = pattern_list.size();
    size_t cursor = 0;
    double last_report = elapsed();
    // Conflict limit of each target's last attempt on every observation point with the control
    // flops free, which the abort pass need not repeat
    std::vector<int> full_limit(options.abort_pass_conflicts > 0 ? faults.groups.size() : 0, 0);
    auto progress = [&](const char *what) {
        char line[400];
        std::snprintf(line, sizeof line,
                      "%s %s deterministic%s: %zu of %zu targets, %d generated (%d merged), %d unsat, %d blocked by X, %d without a path, "
                      "%d aborted, %d not confirmed, %d patterns, %d classes detected, %.1f s (generation %.1f s, simulation %.1f s)",
                      phase_name(cls, stuck), clock_name(clock), what, cursor, queue.size(), generated, merged, unsat, blocked, no_path, aborted,
                      unverified, (int)(pattern_list.size() - first_pattern), detected_total, elapsed(), sat_time, sim_time);
        print(line);
    };
    // Past the budget of solver attempts the rest of the targets get one short attempt each, which
    // still settles the easy ones and the proofs of untestability.
    bool short_attempts = false;
    while (cursor < queue.size()) {
        if (budget >= 0 && attempts >= budget && !short_attempts) {
            int left = 0;
            for (size_t i = cursor; i < queue.size(); i++) left += group_open(faults, queue[i]);
            print("  budget of " + std::to_string(budget) + " solver attempts reached: " + std::to_string(left) +
                  " open targets of this phase left, each gets one attempt of " + std::to_string(std::max(1, conflicts / 10)) +
                  " conflicts");
            short_attempts = true;
        }
        if (out_of_time()) {
            int left = 0;
            for (size_t i = cursor; i < queue.size(); i++) left += group_open(faults, queue[i]);
            print("  time limit reached: " + std::to_string(left) + " open targets of this phase not tried, they stay ND aborted");
            break;
        }
        if (elapsed() - last_report > options.progress_interval) {
            progress(" (running)");
            last_report = elapsed();
        }
        std::vector<int> primaries;
        while (cursor < queue.size() && primaries.size() < 64) {
            int g = queue[cursor++];
            if (group_open(faults, g)) primaries.push_back(g);
        }
        if (primaries.empty()) break;
        std::vector<std::vector<int>> candidates(primaries.size());
        size_t look = cursor;
        for (int j = 0; j < options.compaction_tries * (int)primaries.size() && look < queue.size(); look++) {
            int g = queue[look];
            if (!group_open(faults, g)) continue;
            candidates[j % primaries.size()].push_back(g);
            j++;
        }

        double sat_start = elapsed();
        std::vector<SatAnswer> answers(primaries.size());
        std::vector<int> merges(primaries.size(), 0), limits(primaries.size(), 0);
        parallel_for((int)primaries.size(), options.threads, [&](int i, int thread) {
            SatGenerator &sat = *generators[thread];
            int g = primaries[i];
            SimFault fault = sim_fault(model, faults.faults[target_of(g)]);
            // The three-frame macro instances seldom finish a proof, so they get one attempt. The
            // others are tried first on one observation point, stuck-at with a quarter of the conflicts.
            int first = short_attempts ? std::max(1, conflicts / 10) : cls == STUCK ? conflicts / 4 : conflicts;
            int points = short_attempts ? 0 : cls == MACRO ? options.observe_first_macro : options.observe_first;
            SatAnswer a = sat.generate(protocol, fault, THREE_VALUED, assume && !short_attempts ? &controls : nullptr, first, points);
            if (points == 0 && !(assume && !short_attempts)) limits[i] = first;
            bool proved = a.status == SAT_UNSAT && a.complete;
            bool retry = !short_attempts && (a.status == SAT_UNSAT || options.retry_aborted);
            if (cls != MACRO && !proved && retry && a.status != SAT_FOUND && a.status != SAT_NO_PATH && a.status != SAT_X_BLOCKED) {
                a = sat.generate(protocol, fault, THREE_VALUED, nullptr, conflicts);
                limits[i] = conflicts;
            }
            if (a.status == SAT_FOUND) {
                for (int c : candidates[i]) {
                    SimFault other = sim_fault(model, faults.faults[target_of(c)]);
                    SatAnswer b = sat.generate(protocol, other, THREE_VALUED, &a.cube, options.compaction_conflicts, 4);
                    if (b.status != SAT_FOUND) continue;
                    for (size_t f = 0; f < model.flops.size(); f++)
                        if (b.cube.load[f] >= 0) a.cube.load[f] = b.cube.load[f];
                    if (b.cube.rst >= 0) a.cube.rst = b.cube.rst;
                    if (b.cube.reg_rst >= 0) a.cube.reg_rst = b.cube.reg_rst;
                    for (size_t k = 0; k < b.cube.driven.size(); k++)
                        if (b.cube.driven[k] >= 0) a.cube.driven[k] = b.cube.driven[k];
                    a.cube.macro_targets |= b.cube.macro_targets;
                    merges[i]++;
                }
            }
            answers[i] = std::move(a);
        });

        sat_time += elapsed() - sat_start;
        std::vector<Cube> cubes;
        std::vector<int> lane_of(primaries.size(), -1);
        for (size_t i = 0; i < primaries.size(); i++) {
            int g = primaries[i];
            const SatAnswer &a = answers[i];
            if (a.macro_unknown) macro_unknown[g] = 1;
            if (!full_limit.empty()) full_limit[g] = limits[i];
            if (a.status != SAT_NO_PATH && a.status != SAT_X_BLOCKED) attempts++;
            switch (a.status) {
            case SAT_FOUND:
                status[g][here] = GENERATED;
                lane_of[i] = (int)cubes.size();
                cubes.push_back(a.cube);
                generated++;
                merged += merges[i];
                break;
            case SAT_NO_PATH: status[g][here] = NO_PATH, no_path++; break;
            case SAT_X_BLOCKED: status[g][here] = X_BLOCKED, blocked++; break;
            case SAT_UNSAT:
                // Under a limited observation set unsat proves nothing
                if (!a.complete) status[g][here] = GAVE_UP, aborted++;
                else status[g][here] = a.x_seen ? ONLY_WITH_X : NEVER, unsat++;
                break;
            default: status[g][here] = GAVE_UP, aborted++; break;
            }
        }
        if (cubes.empty()) continue;
        double sim_start = elapsed();
        Block block;
        block.protocol = protocol;
        fill_block(block, cubes);
        simulate_block(model, block);
        detected_total += commit(block, open_groups(stuck), stuck, 0, false);
        sim_time += elapsed() - sim_start;
        for (size_t i = 0; i < primaries.size(); i++)
            if (lane_of[i] >= 0 && group_open(faults, primaries[i])) {
                status[primaries[i]][here] = NOT_VERIFIED;
                unverified++;
            }
    }
    progress("");
    if (options.abort_pass_conflicts > 0) abort_pass(protocol, queue, full_limit, stuck);
}

// ABORT PASS
// Every target that the phase left aborted gets one attempt more at the pass's own limit, on every
// observation point and with the control flops free. A target whose last attempt was of that kind
// at as many conflicts or more is left out, since the solver would only repeat it.
void Engine::abort_pass(const Protocol &protocol, const std::vector<int> &queue, const std::vector<int> &full_limit, bool stuck)
{
    int cls = protocol.cls, clock = protocol.clock, here = slot(cls, clock);
    int limit = options.abort_pass_conflicts;
    std::vector<int> targets;
    int repeats = 0;
    for (int g : queue) {
        if (status[g][here] != GAVE_UP || !group_open(faults, g)) continue;
        if (full_limit[g] >= limit) repeats++;
        else targets.push_back(g);
    }
    std::string name = std::string(phase_name(cls, stuck)) + " " + clock_name(clock) + " abort pass";
    if (repeats) print("  " + std::to_string(repeats) + " aborted targets already tried at " + std::to_string(limit) + " conflicts or more are left out");
    if (targets.empty()) {
        print(name + ": no aborted targets to try");
        return;
    }

    int found = 0, proved = 0, aborted = 0, unverified = 0, detected = 0;
    size_t tried = 0, next = 0, first_pattern = pattern_list.size();
    double last_report = elapsed(), start_time = elapsed();
    auto progress = [&](const char *what) {
        char line[400];
        std::snprintf(line, sizeof line,
                      "%s at %d conflicts%s: %zu of %zu aborted targets tried, %d got a pattern (%d not confirmed), %d proved untestable on this clock, "
                      "%d still aborted, %d patterns, %d classes detected, %.1f s",
                      name.c_str(), limit, what, tried, targets.size(), found, unverified, proved, aborted,
                      (int)(pattern_list.size() - first_pattern), detected, elapsed() - start_time);
        print(line);
    };
    auto target_of = [&](int g) {
        for (int id : faults.groups[g])
            if (faults.faults[id].cls == OPEN) return id;
        return faults.groups[g][0];
    };
    while (next < targets.size()) {
        if (out_of_time()) {
            print("  time limit reached: " + std::to_string(targets.size() - next) + " aborted targets not tried again");
            break;
        }
        if (elapsed() - last_report > options.progress_interval) {
            progress(" (running)");
            last_report = elapsed();
        }
        std::vector<int> primaries;
        while (next < targets.size() && primaries.size() < 64) {
            int g = targets[next++];
            if (group_open(faults, g)) primaries.push_back(g);
        }
        if (primaries.empty()) break;
        std::vector<SatAnswer> answers(primaries.size());
        parallel_for((int)primaries.size(), options.threads, [&](int i, int thread) {
            SimFault fault = sim_fault(model, faults.faults[target_of(primaries[i])]);
            answers[i] = generators[thread]->generate(protocol, fault, THREE_VALUED, nullptr, limit);
        });

        std::vector<Cube> cubes;
        std::vector<int> lane_of(primaries.size(), -1);
        for (size_t i = 0; i < primaries.size(); i++) {
            int g = primaries[i];
            const SatAnswer &a = answers[i];
            tried++;
            if (a.macro_unknown) macro_unknown[g] = 1;
            switch (a.status) {
            case SAT_FOUND:
                status[g][here] = GENERATED;
                lane_of[i] = (int)cubes.size();
                cubes.push_back(a.cube);
                found++;
                break;
            case SAT_NO_PATH: status[g][here] = NO_PATH, proved++; break;
            case SAT_X_BLOCKED: status[g][here] = X_BLOCKED, proved++; break;
            case SAT_UNSAT:
                if (!a.complete) aborted++;
                else status[g][here] = a.x_seen ? ONLY_WITH_X : NEVER, proved++;
                break;
            default: aborted++; break;
            }
        }
        if (cubes.empty()) continue;
        Block block;
        block.protocol = protocol;
        fill_block(block, cubes);
        simulate_block(model, block);
        detected += commit(block, open_groups(stuck), stuck, 0, false);
        for (size_t i = 0; i < primaries.size(); i++)
            if (lane_of[i] >= 0 && group_open(faults, primaries[i])) {
                status[primaries[i]][here] = NOT_VERIFIED;
                unverified++;
            }
    }
    progress("");
}

// MACRO ACCESS PATTERNS
// Loads under which the macros read back at pulse 2 what pulse 1 wrote, with the other loads
// random, light up the whole macro shadow at once.
void Engine::macro_random_phase(bool stuck)
{
    if (model.macros.empty()) {
        print(std::string(phase_name(MACRO, stuck)) + " clk access: no macros");
        return;
    }
    Protocol protocol = make_protocol(model, MACRO, CLK);
    uint32_t all = (uint32_t)((1ull << model.macros.size()) - 1);
    int total = 0, unsolved = 0;
    size_t first = pattern_list.size();
    for (int batch = 0; batch < options.max_random_batches; batch++) {
        if (out_of_time()) break;
        std::vector<uint64_t> seeds(64);
        std::vector<uint32_t> masks(64);
        for (int lane = 0; lane < 64; lane++) {
            seeds[lane] = random.next();
            uint64_t pick = random.next() | random.next();
            masks[lane] = (uint32_t)pick & all;
            if (lane % 4 == 0) masks[lane] = all;
        }
        std::vector<SatAnswer> answers(64);
        parallel_for(64, options.threads, [&](int lane, int thread) {
            SatGenerator &sat = *generators[thread];
            SatAnswer a = sat.macro_access(protocol, masks[lane], seeds[lane], options.sat_conflicts / 4);
            if (a.status != SAT_FOUND) a = sat.macro_access(protocol, 1u << (lane % model.macros.size()), seeds[lane], options.sat_conflicts / 4);
            answers[lane] = std::move(a);
        });
        std::vector<Cube> cubes;
        for (auto &a : answers) {
            if (a.status == SAT_FOUND) cubes.push_back(a.cube);
            else unsolved++;
        }
        std::vector<int> groups = open_groups(stuck);
        if (cubes.empty() || groups.empty()) break;
        Block block;
        block.protocol = protocol;
        fill_block(block, cubes);
        simulate_block(model, block);
        int detected = commit(block, groups, stuck, 0, false);
        total += detected;
        if (detected < options.macro_floor) break;
    }
    char line[300];
    std::snprintf(line, sizeof line, "%s clk access: %d patterns, %d fault classes detected, %d loads not solved, %.1f s",
                  phase_name(MACRO, stuck), (int)(pattern_list.size() - first), total, unsolved, elapsed());
    print(line);
}

// LOCAL REDUNDANCY
// An input pin whose gate output cannot tell the stuck value from any other, over every value of
// the gate's distinct input nets (test-mode constants held), is redundant.
void Engine::local_redundancy()
{
    std::vector<Word> capture;
    std::vector<Word> unknown_states(model.flops.size(), Word());
    set_sources(model, unknown_states, nullptr, Word(), Word(), {const_word(1), const_word(0), const_word(1)}, capture);
    evaluate_gates(model, capture);
    int found = 0;
    std::vector<Word> reg(256);
    for (int g : open_groups(true)) {
        const Fault &f = faults.faults[faults.groups[g][0]];
        const Instance &inst = model.instances[f.instance];
        const CellType &t = model.types[inst.type];
        if (t.cls != CellClass::comb || t.output[f.pin] || inst.nets[f.pin] < 0) continue;
        std::vector<int> nets;
        for (size_t q = 0; q < t.pins.size(); q++) {
            int net = inst.nets[q];
            if (t.output[q] || net < 0) continue;
            if (unknown(capture[net]) == 0) continue;
            if (std::find(nets.begin(), nets.end(), net) == nets.end()) nets.push_back(net);
        }
        if (nets.size() > 6) continue;
        // Lane l of the words holds input combination l
        std::vector<Word> value(t.pins.size());
        for (size_t q = 0; q < t.pins.size(); q++) {
            int net = inst.nets[q];
            if (t.output[q]) continue;
            if (net < 0) {
                value[q] = Word();
                continue;
            }
            auto at = std::find(nets.begin(), nets.end(), net);
            if (at == nets.end()) {
                value[q] = capture[net];
                continue;
            }
            int bit = (int)(at - nets.begin());
            uint64_t pattern = 0;
            for (int lane = 0; lane < 64; lane++)
                if ((lane >> bit) & 1) pattern |= 1ull << lane;
            value[q] = known_word(pattern);
        }
        bool differs = false;
        for (int pass = 0; pass < 2; pass++) {
            for (size_t q = 0; q < t.pins.size(); q++)
                if (!t.output[q]) reg[q] = value[q];
            if (pass == 1) reg[f.pin] = const_word(f.model == SA1);
            evaluate_program(t.program, reg.data());
            for (size_t q = 0; q < t.pins.size(); q++)
                if (t.output[q]) {
                    Word w = reg[t.program.output_register[q]];
                    if (pass == 0) value[q] = w;
                    else if (!same_word(w, value[q])) differs = true;
                }
        }
        if (differs) continue;
        credit_group(faults, g, UD, REDUNDANT, -1, NO_CLOCK, -1);
        found++;
    }
    print("local redundancy: " + std::to_string(found) + " stuck-at classes proved redundant at their gate");
}

// CONCLUSION
// A class without a pattern is untestable only when every protocol that could detect it gave a proof.
void Engine::conclude(bool stuck)
{
    int counts[16] = {0};
    enum { OPEN_LEFT, AU_X, AU_MACRO, AU_BLOCKED, AU_REDUNDANT, UD_REDUNDANT, UD_UNUSED, UD_FROM_STUCK, BD_OUT, PD_KEPT };
    std::vector<int> slots;
    for (int clock = 0; clock < 3; clock++) slots.push_back(slot(stuck ? STUCK : TRANSITION, clock));
    for (int g : open_groups(stuck)) {
        std::vector<int> used = slots;
        if (options.classes[MACRO] && macro_candidate(g)) used.push_back(slot(MACRO, CLK));
        bool open = false, with_x = false, redundant = false, all_no_path = true;
        for (int k : used) {
            uint8_t s = status[g][k];
            if (s == UNTRIED || s == GAVE_UP || s == NOT_VERIFIED || s == GENERATED) open = true;
            if (s == ONLY_WITH_X || s == X_BLOCKED) with_x = true;
            if (s == NEVER) redundant = true;
            if (s != NO_PATH) all_no_path = false;
        }
        bool possible = false;
        for (int id : faults.groups[g])
            if (faults.faults[id].possible_pattern >= 0) possible = true;
        if (open) {
            counts[OPEN_LEFT]++;
            continue;
        }
        if (!stuck) {
            // Slow-to-rise acts as stuck-at-0 in the capture frame, so a redundant stuck-at site cannot show it either
            int id = faults.groups[g][0];
            const Fault &partner = faults.faults[id - faults.faults[id].model + (faults.faults[id].model == STR ? SA0 : SA1)];
            if (partner.cls == UD) {
                credit_group(faults, g, UD, partner.cause, -1, NO_CLOCK, -1);
                counts[UD_FROM_STUCK]++;
                continue;
            }
        }
        if (with_x || (!stuck && redundant) || all_no_path) {
            if (possible) {
                counts[PD_KEPT]++;
                continue;
            }
        }
        if (with_x) {
            bool macro = macro_unknown[g];
            credit_group(faults, g, AU, macro ? MACRO_READ : X_INPUT, -1, NO_CLOCK, -1);
            counts[macro ? AU_MACRO : AU_X]++;
        } else if (!stuck) {
            credit_group(faults, g, AU, all_no_path ? BLOCKED : REDUNDANT, -1, NO_CLOCK, -1);
            counts[all_no_path ? AU_BLOCKED : AU_REDUNDANT]++;
        } else if (reach[g] & REACH_MACRO) {
            credit_group(faults, g, AU, MACRO_READ, -1, NO_CLOCK, -1);
            counts[AU_MACRO]++;
        } else if (reach[g] & REACH_PORT) {
            credit_group(faults, g, BD, PORT_OUT, -1, NO_CLOCK, -1);
            counts[BD_OUT]++;
        } else {
            credit_group(faults, g, UD, all_no_path ? UNUSED : REDUNDANT, -1, NO_CLOCK, -1);
            counts[all_no_path ? UD_UNUSED : UD_REDUNDANT]++;
        }
    }
    char line[400];
    std::snprintf(line, sizeof line,
                  "%s proofs: AU x_input %d, AU macro_read %d, AU blocked %d, AU redundant %d, UD redundant %d, UD unused %d, "
                  "UD from the stuck-at site %d, BD port_out %d, kept for PD %d, left open %d",
                  stuck ? "stuck-at" : "transition", counts[AU_X], counts[AU_MACRO], counts[AU_BLOCKED], counts[AU_REDUNDANT], counts[UD_REDUNDANT],
                  counts[UD_UNUSED], counts[UD_FROM_STUCK], counts[BD_OUT], counts[PD_KEPT], counts[OPEN_LEFT]);
    print(line);
}
