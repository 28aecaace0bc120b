#include "engine.h"

#include <algorithm>
#include <cstdio>
#include <fstream>
#include <map>
#include <sstream>

Engine::Engine(const Model &m, FaultList &f, const Options &o, const std::vector<std::vector<bool>> &mask)
    : model(m), faults(f), options(o), masked(mask), random(o.seed), start(std::chrono::steady_clock::now())
{
    support = flop_support_sizes(model);
    for (int t = 0; t < std::max(1, options.threads); t++) {
        simulators.emplace_back(new FaultSimulator(model));
        generators.emplace_back(new SatGenerator(model, masked, support));
    }
    status.assign(faults.groups.size(), {});
    macro_unknown.assign(faults.groups.size(), 0);
    compute_reach();
}

void Engine::compute_reach()
{
    std::vector<uint8_t> net_reach(model.net_count, 0);
    for (const Port &p : model.ports)
        if (!p.input) net_reach[p.net] |= REACH_PORT;
    auto load_reach = [&](int net) {
        uint8_t r = net_reach[net];
        for (const Fanout &fo : model.fanout[net]) {
            if (fo.kind == Fanout::flop) r |= REACH_FLOP;
            if (fo.kind == Fanout::macro) r |= REACH_MACRO;
        }
        return r;
    };
    std::vector<uint8_t> gate_reach(model.gates.size(), 0);
    for (int g = (int)model.gates.size() - 1; g >= 0; g--) {
        const Instance &inst = model.instances[model.gates[g].instance];
        const CellType &t = model.types[inst.type];
        uint8_t r = 0;
        for (size_t q = 0; q < t.pins.size(); q++) {
            int net = inst.nets[q];
            if (!t.output[q] || net < 0) continue;
            uint8_t here = load_reach(net);
            for (const Fanout &fo : model.fanout[net])
                if (fo.kind == Fanout::gate) here |= gate_reach[model.gate_of_instance[fo.index]];
            net_reach[net] = here;
            r |= here;
        }
        gate_reach[g] = r;
    }
    reach.assign(faults.groups.size(), 0);
    for (size_t g = 0; g < faults.groups.size(); g++) {
        for (int id : faults.groups[g]) {
            const Fault &f = faults.faults[id];
            const Instance &inst = model.instances[f.instance];
            const CellType &t = model.types[inst.type];
            int net = inst.nets[f.pin];
            if (net < 0) continue;
            int gate = model.gate_of_instance[f.instance];
            if (t.output[f.pin]) {
                uint8_t r = load_reach(net);
                for (const Fanout &fo : model.fanout[net])
                    if (fo.kind == Fanout::gate) r |= gate_reach[model.gate_of_instance[fo.index]];
                reach[g] |= r;
            } else if (gate >= 0) {
                reach[g] |= gate_reach[gate];
            } else {
                reach[g] |= REACH_FLOP;
            }
        }
    }
}

double Engine::elapsed() const
{
    return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

bool Engine::out_of_time() const { return options.time_limit > 0 && elapsed() > options.time_limit; }

void Engine::print(const std::string &line)
{
    std::printf("%s\n", line.c_str());
    std::fflush(stdout);
    log_lines.push_back(line);
}

std::vector<int> Engine::open_groups(bool stuck) const
{
    std::vector<int> open;
    for (size_t g = 0; g < faults.groups.size(); g++)
        if (stuck_model((int)g) == stuck && group_open(faults, (int)g)) open.push_back((int)g);
    return open;
}

std::vector<uint8_t> Engine::observe_mask(const Protocol &p, bool stuck) const
{
    std::vector<uint8_t> observe(model.flops.size(), 1);
    bool at_speed = p.cls == TRANSITION || p.cls == MACRO;
    for (size_t f = 0; f < model.flops.size(); f++) {
        const Flop &fl = model.flops[f];
        if (at_speed && p.clock < 3 && masked[p.clock][f]) observe[f] = 0;
        if (!stuck && (fl.clock != p.clock || fl.fall)) observe[f] = 0;
    }
    return observe;
}

// Simulates the block against the open groups, appends the lanes that detect something first and credits them
int Engine::commit(Block &block, const std::vector<int> &groups, bool stuck, uint64_t keep_extra, bool keep_all)
{
    const Protocol &p = block.protocol;
    std::vector<uint8_t> observe = observe_mask(p, stuck);
    std::vector<FaultResult> results(groups.size());
    parallel_for((int)groups.size(), options.threads, [&](int i, int thread) {
        int target = -1;
        for (int id : faults.groups[groups[i]])
            if (faults.faults[id].cls == OPEN) {
                target = id;
                break;
            }
        results[i] = simulators[thread]->run(block, observe, sim_fault(model, faults.faults[target]));
    });

    uint64_t lanes = block.count >= 64 ? ~0ull : ((1ull << block.count) - 1);
    uint64_t keep = keep_extra & lanes;
    for (auto &r : results)
        if (r.detected) keep |= 1ull << r.lane;
    if (keep_all) keep = lanes;

    std::vector<int> index_of_lane(64, -1);
    int steps = (int)p.steps.size();
    int launch = p.launch_pulse >= 0 ? p.launch_pulse : 0;
    int before = p.first_step.empty() ? 0 : p.first_step[launch];
    int after = launch + 1 < (int)p.first_step.size() ? p.first_step[launch + 1] : steps;
    bool at_speed = p.cls == TRANSITION || p.cls == MACRO;
    for (int lane = 0; lane < 64; lane++) {
        if (!((keep >> lane) & 1)) continue;
        Pattern pat;
        pat.cls = p.cls;
        pat.clock = p.clock;
        pat.pulses = p.pulses;
        pat.rst = (int)((known1(block.rst) >> lane) & 1);
        pat.reg_rst = (int)((known1(block.reg_rst) >> lane) & 1);
        for (const Word &w : block.driven) pat.driven.push_back((uint8_t)((known1(w) >> lane) & 1));
        pat.load.resize(model.flops.size());
        pat.expect.resize(model.flops.size());
        for (size_t f = 0; f < model.flops.size(); f++) {
            pat.load[f] = (uint8_t)((known1(block.load[f]) >> lane) & 1);
            Word w = block.states[steps][f];
            int v = (known1(w) >> lane) & 1 ? 1 : (known0(w) >> lane) & 1 ? 0 : 2;
            if (at_speed && p.clock < 3 && masked[p.clock][f]) v = 2;
            pat.expect[f] = (uint8_t)v;
            Word a = block.states[before][f], b = block.states[after][f];
            if ((((known1(a) & known0(b)) | (known0(a) & known1(b))) >> lane) & 1) pat.toggles++;
        }
        index_of_lane[lane] = (int)pattern_list.size();
        pattern_list.push_back(std::move(pat));
    }

    int detected = 0;
    for (size_t i = 0; i < groups.size(); i++) {
        const FaultResult &r = results[i];
        if (r.detected) {
            credit_group(faults, groups[i], DS, NO_CAUSE, index_of_lane[r.lane], p.clock, r.observer);
            detected++;
        } else if (r.possible & keep) {
            int lane = __builtin_ctzll(r.possible & keep);
            for (int id : faults.groups[groups[i]]) {
                Fault &f = faults.faults[id];
                if (f.cls == OPEN && f.possible_pattern < 0) f.possible_pattern = index_of_lane[lane];
            }
        }
    }
    return detected;
}

// CHAIN TEST

void Engine::chain_test()
{
    Pattern pat;
    pat.cls = CHAIN_TEST;
    pat.clock = NO_CLOCK;
    pat.pulses = "-";
    pat.driven.assign(model.driven_ports.size(), 0);
    pat.load.resize(model.flops.size());
    for (size_t f = 0; f < model.flops.size(); f++) pat.load[f] = (uint8_t)((model.flops[f].position % 4) >= 2);
    pat.expect = pat.load;
    pattern_list.push_back(pat);
    int di = 0;
    for (Fault &f : faults.faults)
        if (f.cls == DI) {
            f.pattern = 0;
            di++;
        }
    print("chain test: pattern 0 credits " + std::to_string(di) + " faults detected by implication");
}

// RANDOM PATTERNS

void Engine::random_phase(int cls, int clock, bool stuck)
{
    Protocol protocol = make_protocol(model, cls, clock);
    int total = 0;
    size_t first = pattern_list.size();
    for (int batch = 0; batch < options.max_random_batches; batch++) {
        if (out_of_time()) break;
        std::vector<int> groups = open_groups(stuck);
        if (groups.empty()) break;
        Block block;
        block.protocol = protocol;
        block.count = 64;
        block.load.resize(model.flops.size());
        for (auto &w : block.load) w = known_word(random.next());
        for (size_t f = 0; f < model.flops.size(); f++)
            if (model.flops[f].control) block.load[f] = const_word(control_fill(model, (int)f, cls, 0));
        uint64_t a = random.next(), b = random.next(), c = random.next();
        block.rst = known_word(a | b | c);
        a = random.next(), b = random.next(), c = random.next();
        block.reg_rst = known_word(a | b | c);
        for (size_t i = 0; i < model.driven_ports.size(); i++) block.driven.push_back(known_word(random.next()));
        simulate_block(model, block);
        int detected = commit(block, groups, stuck, 0, false);
        total += detected;
        if (detected < (stuck ? options.batch_floor : options.transition_floor)) break;
    }
    char line[256];
    std::snprintf(line, sizeof line, "%s %s random: %d patterns, %d fault classes detected, %.1f s", cls == STUCK ? "stuck" : "transition",
                  clock_name(clock), (int)(pattern_list.size() - first), total, elapsed());
    print(line);
}

// Patterns first to first + count - 1, one a lane, as a block of their own protocol
void Engine::pack_block(Block &block, size_t first, size_t count) const
{
    block.count = (int)count;
    block.load.assign(model.flops.size(), const_word(0));
    uint64_t rst = 0, reg_rst = 0;
    std::vector<uint64_t> driven(model.driven_ports.size(), 0);
    for (size_t lane = 0; lane < count; lane++) {
        const Pattern &pat = pattern_list[first + lane];
        for (size_t f = 0; f < model.flops.size(); f++)
            if (pat.load[f]) block.load[f] = known_word(known1(block.load[f]) | (1ull << lane));
        rst |= (uint64_t)pat.rst << lane;
        reg_rst |= (uint64_t)pat.reg_rst << lane;
        for (size_t i = 0; i < driven.size(); i++) driven[i] |= (uint64_t)pat.driven[i] << lane;
    }
    block.rst = known_word(rst);
    block.reg_rst = known_word(reg_rst);
    block.driven.clear();
    for (uint64_t bits : driven) block.driven.push_back(known_word(bits));
}

// Later patterns can detect faults that their own phase did not target
void Engine::cross_simulate(size_t first_pattern, bool stuck)
{
    size_t last = pattern_list.size();
    int detected = 0;
    std::vector<Pattern> saved;
    for (size_t start_index = first_pattern; start_index < last;) {
        int cls = pattern_list[start_index].cls, clock = pattern_list[start_index].clock;
        if (cls == CHAIN_TEST || (!stuck && cls == STUCK)) {
            start_index++;
            continue;
        }
        Block block;
        block.protocol = make_protocol(model, cls, clock);
        std::vector<size_t> members;
        for (size_t i = start_index; i < last && members.size() < 64; i++) {
            if (pattern_list[i].cls != cls || pattern_list[i].clock != clock) break;
            members.push_back(i);
        }
        pack_block(block, start_index, members.size());
        simulate_block(model, block);

        std::vector<int> groups = open_groups(stuck);
        std::vector<uint8_t> observe = observe_mask(block.protocol, stuck);
        std::vector<FaultResult> results(groups.size());
        parallel_for((int)groups.size(), options.threads, [&](int i, int thread) {
            int target = -1;
            for (int id : faults.groups[groups[i]])
                if (faults.faults[id].cls == OPEN) {
                    target = id;
                    break;
                }
            results[i] = simulators[thread]->run(block, observe, sim_fault(model, faults.faults[target]));
        });
        for (size_t i = 0; i < groups.size(); i++) {
            const FaultResult &r = results[i];
            if (r.detected) {
                credit_group(faults, groups[i], DS, NO_CAUSE, (int)members[r.lane], clock, r.observer);
                detected++;
            } else if (r.possible) {
                for (int id : faults.groups[groups[i]]) {
                    Fault &f = faults.faults[id];
                    if (f.cls == OPEN && f.possible_pattern < 0) f.possible_pattern = (int)members[__builtin_ctzll(r.possible)];
                }
            }
        }
        start_index = members.back() + 1;
    }
    char line[200];
    std::snprintf(line, sizeof line, "%s faults over patterns %zu to %zu: %d classes detected", stuck ? "stuck-at" : "transition",
                  first_pattern, last - 1, detected);
    print(line);
}

// TESTER TIME
// The vectors of the tester file: each pattern loads while the one before unloads, then takes
// three dead cycles and its pulses, and one more load ends the set.
void Engine::tester_time(long &cycles, double &microseconds) const
{
    static const double period[] = {1.0, 5.0, 20.0, 10.0};
    int shift = 0;
    for (const Chain &c : model.chains) shift = std::max(shift, c.length);
    cycles = 0;
    double ns = 0;
    for (const Pattern &p : pattern_list) {
        cycles += 2 + shift;
        ns += 10.0 * (2 + shift);
        if (p.pulses == "-") continue;
        cycles += 3 + (long)p.pulses.size();
        ns += 30.0;
        for (char pulse : p.pulses) ns += pulse == 'S' ? 10.0 : period[p.clock];
    }
    cycles += 3 + shift;
    ns += 10.0 * (3 + shift);
    microseconds = ns / 1000.0;
}

// REVERSE-ORDER COMPACTION
// The patterns are simulated from the last to the first against the faults the set detects, and
// a pattern is kept only when it detects a fault that no later kept pattern detects. Each fault is
// credited to the last pattern that detects it, which is always kept.
void Engine::compact()
{
    long cycles_before;
    double time_before;
    tester_time(cycles_before, time_before);
    size_t count_before = pattern_list.size();

    std::vector<int> targets;
    std::vector<uint8_t> possible_only(faults.groups.size(), 0);
    for (size_t g = 0; g < faults.groups.size(); g++) {
        bool ds = false, pd = false;
        for (int id : faults.groups[g]) {
            ds |= faults.faults[id].cls == DS;
            pd |= faults.faults[id].cls == PD;
        }
        if (ds || pd) targets.push_back((int)g);
        possible_only[g] = !ds && pd;
    }
    std::vector<uint8_t> done(faults.groups.size(), 0);
    std::vector<uint8_t> keep(pattern_list.size(), 0);
    std::vector<int> credit_pattern(faults.groups.size(), -1), credit_observer(faults.groups.size(), -1);
    if (!pattern_list.empty() && pattern_list[0].cls == CHAIN_TEST) keep[0] = 1;

    for (int end = (int)pattern_list.size(); end > 0;) {
        int cls = pattern_list[end - 1].cls, clock = pattern_list[end - 1].clock;
        if (cls == CHAIN_TEST) {
            end--;
            continue;
        }
        int begin = end - 1;
        while (begin > 0 && end - begin < 64 && pattern_list[begin - 1].cls == cls && pattern_list[begin - 1].clock == clock) begin--;
        Block block;
        block.protocol = make_protocol(model, cls, clock);
        pack_block(block, begin, end - begin);
        simulate_block(model, block);

        for (int stuck = 1; stuck >= 0; stuck--) {
            if (!stuck && block.protocol.launch_pulse < 0) continue;
            std::vector<int> groups;
            for (int g : targets)
                if (!done[g] && stuck_model(g) == (bool)stuck) groups.push_back(g);
            std::vector<uint8_t> observe = observe_mask(block.protocol, stuck);
            std::vector<FaultResult> results(groups.size());
            parallel_for((int)groups.size(), options.threads, [&](int i, int thread) {
                int id = faults.groups[groups[i]][0];
                for (int member : faults.groups[groups[i]])
                    if (faults.faults[member].cls == DS || faults.faults[member].cls == PD) {
                        id = member;
                        break;
                    }
                results[i] = simulators[thread]->run(block, observe, sim_fault(model, faults.faults[id]), true);
            });
            for (size_t i = 0; i < groups.size(); i++) {
                const FaultResult &r = results[i];
                int g = groups[i];
                if (possible_only[g] ? !r.possible : !r.detected) continue;
                done[g] = 1;
                credit_pattern[g] = begin + r.lane;
                credit_observer[g] = r.observer;
                keep[begin + r.lane] = 1;
            }
        }
        end = begin;
    }

    // A fault the reverse pass did not find again keeps the pattern that first detected it
    int missed = 0;
    for (int g : targets) {
        if (done[g]) continue;
        missed++;
        for (int id : faults.groups[g])
            if (faults.faults[id].pattern >= 0) keep[faults.faults[id].pattern] = 1;
    }
    std::vector<int> renumber(pattern_list.size(), -1);
    std::vector<Pattern> kept;
    for (size_t i = 0; i < pattern_list.size(); i++)
        if (keep[i]) {
            renumber[i] = (int)kept.size();
            kept.push_back(std::move(pattern_list[i]));
        }
    pattern_list.swap(kept);
    for (size_t g = 0; g < faults.groups.size(); g++)
        for (int id : faults.groups[g]) {
            Fault &f = faults.faults[id];
            if ((f.cls == DS || f.cls == PD) && done[g]) {
                f.pattern = renumber[credit_pattern[g]];
                f.clock = pattern_list[f.pattern].clock;
                if (f.cls == DS) f.observer = credit_observer[g];
            } else if (f.pattern >= 0) {
                f.pattern = renumber[f.pattern];
            }
        }

    long cycles_after;
    double time_after;
    tester_time(cycles_after, time_after);
    char line[400];
    std::snprintf(line, sizeof line,
                  "compaction: %zu patterns, %ld tester cycles, %.2f us a copy before; %zu patterns, %ld tester cycles, %.2f us a copy after; "
                  "%d classes not found again",
                  count_before, cycles_before, time_before, pattern_list.size(), cycles_after, time_after, missed);
    print(line);
}

// FLOW

void Engine::run()
{
    chain_test();
    static const int clocks[] = {CLK, REG_CLK, TCK};
    if (options.classes[STUCK]) {
        local_redundancy();
        for (int clock : clocks) {
            random_phase(STUCK, clock, true);
            if (clock == CLK && options.classes[MACRO]) macro_random_phase(true);
            deterministic_phase(STUCK, clock, true);
        }
        if (options.classes[MACRO]) deterministic_phase(MACRO, CLK, true);
        report_coverage("after stuck-at patterns");
    }
    size_t first_transition = pattern_list.size();
    if (options.classes[TRANSITION]) {
        cross_simulate(1, false);
        for (int clock : clocks) {
            random_phase(TRANSITION, clock, false);
            if (clock == CLK && options.classes[MACRO]) macro_random_phase(false);
            deterministic_phase(TRANSITION, clock, false);
        }
        if (options.classes[MACRO]) deterministic_phase(MACRO, CLK, false);
    }
    if (options.classes[STUCK]) {
        if (first_transition < pattern_list.size()) cross_simulate(first_transition, true);
        conclude(true);
    }
    if (options.classes[TRANSITION]) conclude(false);

    for (Fault &f : faults.faults) {
        if (f.cls != OPEN) continue;
        bool wanted = f.model <= SA1 ? options.classes[STUCK] : options.classes[TRANSITION];
        if (f.possible_pattern >= 0) {
            f.cls = PD;
            f.pattern = f.possible_pattern;
            f.clock = pattern_list[f.pattern].clock;
        } else {
            f.cls = ND;
            f.cause = wanted ? ABORTED : NOT_MODELLED;
        }
    }
    if (options.compaction) {
        report_coverage("before compaction");
        compact();
    }
    report_coverage("final");
}

// REPORT

void Engine::report_coverage(const std::string &title)
{
    print("");
    print("COVERAGE " + title + " (" + std::to_string(pattern_list.size()) + " patterns, " + std::to_string((int)elapsed()) + " s)");
    for (int stuck = 1; stuck >= 0; stuck--) {
        std::map<std::string, int> by_cause;
        int count[8] = {0}, collapsed[8] = {0}, all = 0, all_collapsed = 0;
        for (const Fault &f : faults.faults) {
            if ((f.model <= SA1) != (bool)stuck) continue;
            count[f.cls]++;
            all++;
            by_cause[std::string(class_name(f.cls)) + " " + cause_name(f.cause)]++;
        }
        for (size_t g = 0; g < faults.groups.size(); g++) {
            const Fault &f = faults.faults[faults.groups[g][0]];
            if ((f.model <= SA1) != (bool)stuck) continue;
            collapsed[f.cls]++;
            all_collapsed++;
        }
        auto figures = [&](int *c, int total, const char *what) {
            double detected = c[DS] + c[DI], pd = c[PD];
            double test = 100.0 * (detected + pd / 2) / std::max(1, total - c[UD] - c[BD]);
            double test_bd = 100.0 * (detected + pd / 2) / std::max(1, total - c[UD]);
            double fault_cov = 100.0 * detected / std::max(1, total);
            char line[400];
            std::snprintf(line, sizeof line,
                          "  %s %-11s all %d  DS %d DI %d PD %d AU %d UD %d ND %d BD %d open %d | test coverage %.2f%% (with BD %.2f%%), "
                          "fault coverage %.2f%%",
                          stuck ? "stuck-at  " : "transition", what, total, c[DS], c[DI], c[PD], c[AU], c[UD], c[ND], c[BD], c[OPEN], test,
                          test_bd, fault_cov);
            print(line);
        };
        figures(count, all, "uncollapsed");
        figures(collapsed, all_collapsed, "collapsed");
        std::string causes = "    by class and cause:";
        for (auto &kv : by_cause) causes += " " + kv.first + "=" + std::to_string(kv.second) + ";";
        print(causes);
    }
    int per_class[4][4] = {{0}};
    for (const Pattern &p : pattern_list) per_class[p.cls][p.clock == NO_CLOCK ? 3 : p.clock]++;
    static const char *names[] = {"chain", "stuck", "transition", "macro"};
    std::string line = "  patterns:";
    for (int c = 0; c < 4; c++)
        line += std::string(" ") + names[c] + " " + std::to_string(per_class[c][0] + per_class[c][1] + per_class[c][2] + per_class[c][3]) + " (clk " +
                std::to_string(per_class[c][0]) + ", reg_clk " + std::to_string(per_class[c][1]) + ", tck " + std::to_string(per_class[c][2]) + ")";
    print(line);
    print("");
}

void Engine::save_log(const std::string &path) const
{
    std::ofstream out(path);
    for (auto &line : log_lines) out << line << "\n";
    if (!out) throw std::runtime_error("cannot write " + path);
}

// OUTPUT

void write_patterns(const std::string &path, const Model &m, const std::vector<Pattern> &patterns)
{
    std::ofstream out(path);
    if (!out) throw std::runtime_error("cannot write " + path);
    static const char *classes[] = {"chain", "stuck", "transition", "macro"};
    for (size_t i = 0; i < patterns.size(); i++) {
        const Pattern &p = patterns[i];
        out << "pattern " << i << " " << classes[p.cls] << " " << clock_name(p.clock) << " " << p.pulses << "\n";
        out << "reset " << p.rst << " " << p.reg_rst << "\n";
        if (!m.driven_ports.empty()) {
            out << "driven";
            for (size_t k = 0; k < m.driven_ports.size(); k++) out << " " << m.ports[m.driven_ports[k]].name << "=" << (int)p.driven[k];
            out << "\n";
        }
        for (const Chain &c : m.chains) {
            std::string s(c.length, '0');
            for (int pos = 0; pos < c.length; pos++) s[pos] = (char)('0' + p.load[c.flops[pos]]);
            out << "load " << c.index << " " << s << "\n";
        }
        for (const Chain &c : m.chains) {
            std::string s(c.length, '0');
            for (int pos = 0; pos < c.length; pos++) {
                int v = p.expect[c.flops[pos]];
                s[pos] = v == 2 ? 'X' : (char)('0' + v);
            }
            out << "expect " << c.index << " " << s << "\n";
        }
        out << "toggles " << p.toggles << "\n";
        out << "end\n";
    }
    if (!out) throw std::runtime_error("write failed on " + path);
}

void write_faults(const std::string &path, const Model &m, const FaultList &list)
{
    std::ofstream out(path);
    if (!out) throw std::runtime_error("cannot write " + path);
    out << "id\tmodel\tinstance\tpin\tcelltype\tclass\tcause\tpattern\tclock\tobserved\trep\n";
    for (size_t i = 0; i < list.faults.size(); i++) {
        const Fault &f = list.faults[i];
        const Instance &inst = m.instances[f.instance];
        const CellType &t = m.types[inst.type];
        out << i << "\t" << model_name(f.model) << "\t" << inst.name << "\t" << t.pins[f.pin] << "\t" << t.name << "\t" << class_name(f.cls) << "\t"
            << cause_name(f.cause) << "\t";
        if (f.pattern >= 0) out << f.pattern;
        else out << "-";
        out << "\t" << (f.clock < 3 ? clock_name(f.clock) : "-") << "\t";
        if (f.observer >= 0) out << m.instances[m.flops[f.observer].instance].name;
        else out << "-";
        out << "\t" << f.rep << "\n";
    }
    if (!out) throw std::runtime_error("write failed on " + path);
}
