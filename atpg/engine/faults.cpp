#include "faults.h"

#include <algorithm>
#include <functional>
#include <map>
#include <numeric>
#include <set>

const char *class_name(int cls)
{
    static const char *names[] = {"--", "DS", "DI", "PD", "AU", "UD", "ND", "BD"};
    return names[cls];
}

const char *cause_name(int cause)
{
    static const char *names[] = {"-",       "tied",         "unused",     "blocked", "redundant",  "aborted", "not_modelled",
                                  "macro_read", "x_input", "scan_path", "clock_tree", "port_in", "port_out"};
    return names[cause];
}

const char *model_name(int model)
{
    static const char *names[] = {"sa0", "sa1", "str", "stf"};
    return names[model];
}

namespace {

bool faulted_class(CellClass c)
{
    return c == CellClass::comb || c == CellClass::sdff_rise || c == CellClass::sdff_fall || c == CellClass::dff_asr ||
           c == CellClass::latch_low || c == CellClass::icg || c == CellClass::tie;
}

int find_root(std::vector<int> &parent, int x)
{
    while (parent[x] != x) x = parent[x] = parent[parent[x]];
    return x;
}

void unite(std::vector<int> &parent, int a, int b)
{
    a = find_root(parent, a);
    b = find_root(parent, b);
    if (a == b) return;
    if (a < b) parent[b] = a;
    else parent[a] = b;
}

}  // namespace

SimFault sim_fault(const Model &m, const Fault &f)
{
    const Instance &inst = m.instances[f.instance];
    const CellType &t = m.types[inst.type];
    return SimFault{f.instance, f.pin, inst.nets[f.pin], (bool)t.output[f.pin], f.model};
}

bool group_open(const FaultList &list, int group)
{
    for (int id : list.groups[group])
        if (list.faults[id].cls == OPEN) return true;
    return false;
}

void credit_group(FaultList &list, int group, int cls, int cause, int pattern, int clock, int observer)
{
    for (int id : list.groups[group]) {
        Fault &f = list.faults[id];
        if (f.cls != OPEN) continue;
        f.cls = cls;
        f.cause = cause;
        f.pattern = pattern;
        f.clock = clock;
        f.observer = observer;
    }
}

// FAULT LIST AND COLLAPSING

void build_faults(const Model &m, FaultList &list)
{
    std::vector<int> base(m.instances.size(), -1);
    for (size_t i = 0; i < m.instances.size(); i++) {
        const CellType &t = m.type_of((int)i);
        if (!faulted_class(t.cls)) continue;
        base[i] = (int)list.faults.size();
        for (int p = 0; p < t.real_pins; p++)
            for (int model = 0; model < 4; model++) {
                Fault f;
                f.instance = (int)i;
                f.pin = p;
                f.model = model;
                list.faults.push_back(f);
            }
    }
    auto id = [&](int inst, int pin, int model) { return base[inst] + pin * 4 + model; };

    std::vector<int> parent(list.faults.size());
    std::iota(parent.begin(), parent.end(), 0);
    for (size_t i = 0; i < m.instances.size(); i++) {
        if (base[i] < 0) continue;
        const Instance &inst = m.instances[i];
        const CellType &t = m.types[inst.type];
        int out = -1, outputs = 0;
        std::vector<int> inputs;
        for (int p = 0; p < t.real_pins; p++) {
            if (t.output[p]) out = p, outputs++;
            else if (t.cls != CellClass::latch_low || t.pins[p] == "D") inputs.push_back(p);
        }
        if (outputs != 1 || (t.cls != CellClass::comb && t.cls != CellClass::latch_low)) continue;
        for (int p : inputs) {
            switch (t.kind) {
            case GateKind::buffer:
                for (int model = 0; model < 4; model++) unite(parent, id(i, p, model), id(i, out, model));
                break;
            case GateKind::inverter:
                unite(parent, id(i, p, SA0), id(i, out, SA1));
                unite(parent, id(i, p, SA1), id(i, out, SA0));
                unite(parent, id(i, p, STR), id(i, out, STF));
                unite(parent, id(i, p, STF), id(i, out, STR));
                break;
            case GateKind::and_gate: unite(parent, id(i, p, SA0), id(i, out, SA0)); break;
            case GateKind::nand_gate: unite(parent, id(i, p, SA0), id(i, out, SA1)); break;
            case GateKind::or_gate: unite(parent, id(i, p, SA1), id(i, out, SA1)); break;
            case GateKind::nor_gate: unite(parent, id(i, p, SA1), id(i, out, SA0)); break;
            default: break;
            }
        }
    }
    // Fanout-free nets: driver output and the single load pin
    for (int net = 2; net < m.net_count; net++) {
        int d = m.driver_instance[net];
        if (d < 0 || base[d] < 0 || m.driver_pin[net] >= m.type_of(d).real_pins) continue;
        if (m.port_of_net[net] >= 0 || m.fanout[net].size() != 1) continue;
        const Fanout &fo = m.fanout[net][0];
        if (fo.kind == Fanout::macro || fo.pin < 0) continue;
        int load = fo.kind == Fanout::gate ? fo.index : m.flops[fo.index].instance;
        if (base[load] < 0 || fo.pin >= m.type_of(load).real_pins) continue;
        for (int model = 0; model < 4; model++) unite(parent, id(d, m.driver_pin[net], model), id(load, fo.pin, model));
    }

    std::map<int, int> group_of_root;
    list.group_of.assign(list.faults.size(), -1);
    for (size_t f = 0; f < list.faults.size(); f++) {
        int root = find_root(parent, (int)f);
        list.faults[f].rep = root;
        auto it = group_of_root.find(root);
        if (it == group_of_root.end()) {
            it = group_of_root.emplace(root, (int)list.groups.size()).first;
            list.groups.push_back({});
        }
        list.groups[it->second].push_back((int)f);
        list.group_of[f] = it->second;
    }
}

// CLASSIFICATION BEFORE GENERATION

namespace {

// Marks pins on the shortest paths from net source back from net target, through gates only
bool trace_path(const Model &m, int net, int source, int depth, std::set<std::pair<int, int>> &marks)
{
    if (net == source) return true;
    if (depth == 0 || net < 0) return false;
    int d = m.driver_instance[net];
    if (d < 0 || m.gate_of_instance[d] < 0) return false;
    const Instance &inst = m.instances[d];
    const CellType &t = m.types[inst.type];
    bool found = false;
    for (int p = 0; p < t.real_pins; p++) {
        if (t.output[p] || inst.nets[p] < 0 || m.clock_net[inst.nets[p]]) continue;
        if (trace_path(m, inst.nets[p], source, depth - 1, marks)) {
            marks.insert({d, p});
            found = true;
        }
    }
    if (found) marks.insert({d, m.driver_pin[net]});
    return found;
}

void mark_link(const Model &m, int target_net, int source_net, std::set<std::pair<int, int>> &marks, std::vector<std::string> &log)
{
    for (int depth = 0; depth <= 12; depth++) {
        std::set<std::pair<int, int>> found;
        if (trace_path(m, target_net, source_net, depth, found)) {
            marks.insert(found.begin(), found.end());
            return;
        }
    }
    log.push_back("warning: no scan path from " + m.net_names[source_net] + " to " + m.net_names[target_net]);
}

}  // namespace

void classify_faults(const Model &m, FaultList &list, std::vector<std::string> &log)
{
    // Constants in capture and in shift, every other source X
    std::vector<Word> capture, shift;
    std::vector<Word> unknown_states(m.flops.size(), Word());
    set_sources(m, unknown_states, nullptr, Word(), Word(), {const_word(1), const_word(0), const_word(1)}, capture);
    evaluate_gates(m, capture);
    set_sources(m, unknown_states, nullptr, Word(), Word(), {const_word(1), const_word(1), const_word(1)}, shift);
    evaluate_gates(m, shift);

    // Scan path
    std::set<std::pair<int, int>> scan_path;
    for (const Chain &c : m.chains) {
        int source = -1, out_net = -1;
        for (const Port &p : m.ports) {
            if (p.name == c.scan_in) source = p.net;
            if (p.name == c.scan_out) out_net = p.net;
        }
        for (int position = 0; position < c.length; position++) {
            const Flop &f = m.flops[c.flops[position]];
            int pin = f.si_pin >= 0 ? f.si_pin : f.d_pin;
            mark_link(m, m.instances[f.instance].nets[pin], source, scan_path, log);
            scan_path.insert({f.instance, pin});
            source = f.state_net;
            int qn = m.type_of(f.instance).pin("QN");
            scan_path.insert({f.instance, qn});
        }
        mark_link(m, out_net, source, scan_path, log);
    }

    // Pins that must hold their shift value for the chains to shift
    std::map<std::pair<int, int>, int> critical;
    std::vector<bool> enable_tree(m.net_count, false);
    {
        std::vector<int> work{m.scan_en_net};
        enable_tree[m.scan_en_net] = true;
        while (!work.empty()) {
            int net = work.back();
            work.pop_back();
            for (const Fanout &fo : m.fanout[net]) {
                if (fo.kind != Fanout::gate) continue;
                const CellType &t = m.type_of(fo.index);
                if (t.cls != CellClass::comb || (t.kind != GateKind::buffer && t.kind != GateKind::inverter)) continue;
                for (int p = 0; p < t.real_pins; p++) {
                    int out = m.instances[fo.index].nets[p];
                    if (t.output[p] && out >= 0 && !enable_tree[out]) enable_tree[out] = true, work.push_back(out);
                }
            }
        }
    }
    std::vector<std::tuple<int, int, int>> leaves;
    for (const Flop &f : m.flops) {
        const CellType &t = m.type_of(f.instance);
        if (f.se_pin >= 0) leaves.push_back({f.instance, f.se_pin, 1});
        for (const char *name : {"RESETN", "SETN"})
            if (t.pin(name) >= 0) leaves.push_back({f.instance, t.pin(name), 1});
    }
    std::set<int> path_gates;
    for (auto &pin : scan_path)
        if (m.gate_of_instance[pin.first] >= 0) path_gates.insert(pin.first);
    for (int g : path_gates) {
        const Instance &inst = m.instances[g];
        const CellType &t = m.types[inst.type];
        for (int p = 0; p < t.real_pins; p++) {
            int net = inst.nets[p];
            if (t.output[p] || net < 0 || !enable_tree[net] || scan_path.count({g, p})) continue;
            if (known1(shift[net]) & 1) leaves.push_back({g, p, 1});
            else if (known0(shift[net]) & 1) leaves.push_back({g, p, 0});
        }
    }
    for (auto &leaf : leaves) {
        int inst = std::get<0>(leaf), pin = std::get<1>(leaf), value = std::get<2>(leaf);
        critical.emplace(std::make_pair(inst, pin), value);
        int net = m.instances[inst].nets[pin];
        while (net >= 0) {
            int d = m.driver_instance[net];
            if (d < 0 || m.gate_of_instance[d] < 0) break;
            const CellType &t = m.type_of(d);
            critical.emplace(std::make_pair(d, m.driver_pin[net]), value);
            if (t.cls != CellClass::comb || (t.kind != GateKind::buffer && t.kind != GateKind::inverter)) break;
            int input = -1;
            for (int p = 0; p < t.real_pins; p++)
                if (!t.output[p]) input = p;
            if (t.kind == GateKind::inverter) value ^= 1;
            critical.emplace(std::make_pair(d, input), value);
            net = m.instances[d].nets[input];
        }
    }

    // Clock nets that reach a flop clock pin
    std::vector<int> clock_reach(m.net_count, -1);
    std::function<int(int)> reaches_flop = [&](int net) -> int {
        if (clock_reach[net] >= 0) return clock_reach[net];
        clock_reach[net] = 0;
        int r = 0;
        for (const Fanout &fo : m.fanout[net]) {
            if (fo.kind == Fanout::flop && fo.pin >= 0) r = 1;
            if (fo.kind == Fanout::gate) {
                const Instance &inst = m.instances[fo.index];
                const CellType &t = m.types[inst.type];
                for (int p = 0; p < t.real_pins; p++)
                    if (t.output[p] && inst.nets[p] >= 0 && m.clock_net[inst.nets[p]] && reaches_flop(inst.nets[p])) r = 1;
            }
        }
        return clock_reach[net] = r;
    };

    // Structural support and reach
    enum { CONTROL = 1, FREE = 2, TO_FLOP = 1, TO_PORT = 2 };
    std::vector<int> support(m.net_count, 0), reach(m.net_count, 0), gate_reach(m.gates.size(), 0);
    for (const Port &p : m.ports)
        if (p.input) support[p.net] = p.role == PortRole::free_in ? FREE : CONTROL;
    for (const Flop &f : m.flops)
        if (f.state_net >= 0) support[f.state_net] = CONTROL;
    for (const Macro &mac : m.macros)
        for (int net : mac.read_data)
            if (net >= 0) support[net] = CONTROL;
    for (const Gate &g : m.gates) {
        const Instance &inst = m.instances[g.instance];
        const CellType &t = m.types[inst.type];
        int s = 0;
        for (size_t p = 0; p < t.pins.size(); p++)
            if (!t.output[p] && inst.nets[p] >= 0) s |= support[inst.nets[p]];
        for (size_t p = 0; p < t.pins.size(); p++)
            if (t.output[p] && inst.nets[p] >= 0) support[inst.nets[p]] = s;
    }
    auto net_reach = [&](int net) {
        int r = (m.port_of_net[net] >= 0 && !m.ports[m.port_of_net[net]].input) ? TO_PORT : 0;
        for (const Fanout &fo : m.fanout[net]) r |= fo.kind == Fanout::gate ? gate_reach[m.gate_of_instance[fo.index]] : TO_FLOP;
        return r;
    };
    for (int g = (int)m.gates.size() - 1; g >= 0; g--) {
        const Instance &inst = m.instances[m.gates[g].instance];
        const CellType &t = m.types[inst.type];
        int r = 0;
        for (size_t p = 0; p < t.pins.size(); p++)
            if (t.output[p] && inst.nets[p] >= 0) r |= reach[inst.nets[p]] = net_reach(inst.nets[p]);
        gate_reach[g] = r;
    }

    // Per fault
    for (Fault &f : list.faults) {
        const Instance &inst = m.instances[f.instance];
        const CellType &t = m.types[inst.type];
        int net = inst.nets[f.pin];
        bool stuck = f.model <= SA1;
        auto set = [&](int cls, int cause) { f.cls = cls, f.cause = cause; };
        if (m.spare_count && m.spare[f.instance]) {
            set(UD, UNUSED);
            continue;
        }
        if (net < 0) {
            set(UD, UNUSED);
            continue;
        }
        if (scan_path.count({f.instance, f.pin})) {
            set(DI, SCAN_PATH);
            continue;
        }
        auto c = critical.find({f.instance, f.pin});
        if (c != critical.end() && stuck && f.model != c->second) {
            set(DI, SCAN_PATH);
            continue;
        }
        if (m.clock_net[net]) {
            if (stuck && reaches_flop(net)) set(DI, CLOCK_TREE);
            else set(ND, NOT_MODELLED);
            continue;
        }
        if (t.cls == CellClass::icg && t.pins[f.pin] == "ENA") {
            set(UD, BLOCKED);
            continue;
        }
        Word v = capture[net];
        bool is0 = known0(v) & 1, is1 = known1(v) & 1;
        if ((is0 || is1) && (!stuck || f.model == (is1 ? SA1 : SA0))) {
            set(UD, TIED);
            continue;
        }
        int r;
        if (t.output[f.pin]) r = net_reach(net);
        else if (m.gate_of_instance[f.instance] >= 0) r = gate_reach[m.gate_of_instance[f.instance]];
        else r = TO_FLOP;
        if (r == 0) {
            set(UD, UNUSED);
            continue;
        }
        if ((support[net] & FREE) && !(support[net] & CONTROL)) {
            set(BD, PORT_IN);
            continue;
        }
        if (r == TO_PORT) {
            set(BD, PORT_OUT);
            continue;
        }
    }

    int mixed = 0;
    for (auto &g : list.groups) {
        std::set<int> classes;
        for (int id : g) classes.insert(list.faults[id].cls);
        if (classes.size() > 1) mixed++;
    }
    log.push_back("collapsed classes with members of different pre-classes: " + std::to_string(mixed));
}
