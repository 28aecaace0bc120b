#include "engine.h"
#include "faults.h"
#include "model.h"

#include <cstdio>
#include <cstring>
#include <fstream>
#include <sstream>
#include <stdexcept>

namespace {

void usage()
{
    std::fprintf(stderr,
                 "usage: atpg --model model.txt [--masks masks.tsv] --patterns patterns.txt --faults faults.tsv\n"
                 "            [--log atpg.log] [--seed N] [--threads N] [--classes chain,stuck,transition,macro] [--time-limit S]\n"
                 "            [--conflicts N] [--macro-conflicts N] [--transition-conflicts N] [--transition-attempts N]\n"
                 "            [--observe-first N] [--compaction N] [--batch-floor N] [--no-compaction]\n"
                 "            [--free-controls] [--no-retry-aborted] [--abort-pass-conflicts N]\n");
}

Options parse_options(int argc, char **argv)
{
    Options o;
    for (int i = 1; i < argc; i++) {
        std::string key = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc) throw std::runtime_error("missing value after " + key);
            return argv[++i];
        };
        if (key == "--model") o.model = value();
        else if (key == "--masks") o.masks = value();
        else if (key == "--patterns") o.patterns = value();
        else if (key == "--faults") o.faults = value();
        else if (key == "--log") o.log = value();
        else if (key == "--seed") o.seed = std::stoull(value());
        else if (key == "--threads") o.threads = std::max(1, std::stoi(value()));
        else if (key == "--time-limit") o.time_limit = std::stod(value());
        else if (key == "--batch-floor") o.batch_floor = std::stoi(value());
        else if (key == "--conflicts") o.sat_conflicts = std::stoi(value());
        else if (key == "--macro-conflicts") o.macro_conflicts = std::stoi(value());
        else if (key == "--transition-conflicts") o.transition_conflicts = std::stoi(value());
        else if (key == "--transition-attempts") o.transition_attempts = std::stoi(value());
        else if (key == "--compaction") o.compaction_tries = std::stoi(value());
        else if (key == "--observe-first") o.observe_first = std::stoi(value());
        else if (key == "--no-compaction") o.compaction = false;
        else if (key == "--free-controls") o.assume_controls = false;
        else if (key == "--no-retry-aborted") o.retry_aborted = false;
        else if (key == "--abort-pass-conflicts") o.abort_pass_conflicts = std::max(0, std::stoi(value()));
        else if (key == "--classes") {
            std::string list = value(), item;
            for (bool &c : o.classes) c = false;
            std::istringstream s(list);
            while (std::getline(s, item, ',')) {
                if (item == "chain") o.classes[CHAIN_TEST] = true;
                else if (item == "stuck") o.classes[STUCK] = true;
                else if (item == "transition") o.classes[TRANSITION] = true;
                else if (item == "macro") o.classes[MACRO] = true;
                else throw std::runtime_error("unknown class " + item);
            }
        } else {
            throw std::runtime_error("unknown option " + key);
        }
    }
    if (o.model.empty() || o.patterns.empty() || o.faults.empty()) {
        usage();
        throw std::runtime_error("--model, --patterns and --faults are required");
    }
    return o;
}

}  // namespace

int main(int argc, char **argv)
{
    try {
        Options options = parse_options(argc, argv);
        Model model;
        read_model(options.model, model);
        std::vector<std::vector<bool>> masked;
        read_masks(options.masks, model, masked);

        FaultList faults;
        build_faults(model, faults);
        std::vector<std::string> notes;
        classify_faults(model, faults, notes);

        Engine engine(model, faults, options, masked);
        int masked_count[3] = {0, 0, 0};
        for (int c = 0; c < 3; c++)
            for (bool b : masked[c]) masked_count[c] += b;
        char line[400];
        std::snprintf(line, sizeof line, "model %s: %zu instances, %d nets, %zu gates in %d levels, %zu flops (clk %zu, reg_clk %zu, tck %zu), %zu macros",
                      model.design.c_str(), model.instances.size(), model.net_count, model.gates.size(), model.max_level, model.flops.size(),
                      model.clock_flops[CLK].size(), model.clock_flops[REG_CLK].size(), model.clock_flops[TCK].size(), model.macros.size());
        engine.print(line);
        std::snprintf(line, sizeof line, "masks: clk %d, reg_clk %d, tck %d flops; seed %llu, threads %d", masked_count[0], masked_count[1],
                      masked_count[2], (unsigned long long)options.seed, options.threads);
        engine.print(line);
        if (!model.driven_ports.empty()) {
            std::string names;
            for (int k : model.driven_ports) names += " " + model.ports[k].name;
            engine.print("driven inputs, one value a pattern:" + names);
        }
        if (options.abort_pass_conflicts > 0)
            engine.print("abort pass: each target a phase leaves aborted is tried again at " + std::to_string(options.abort_pass_conflicts) +
                         " conflicts");
        std::snprintf(line, sizeof line, "faults: %zu uncollapsed, %zu collapsed classes", faults.faults.size(), faults.groups.size());
        engine.print(line);
        for (auto &n : notes) engine.print(n);

        engine.run();
        write_patterns(options.patterns, model, engine.patterns());
        write_faults(options.faults, model, faults);
        std::snprintf(line, sizeof line, "run time %.1f s", engine.elapsed());
        engine.print(line);
        if (!options.log.empty()) engine.save_log(options.log);
    } catch (const std::exception &e) {
        std::fprintf(stderr, "atpg: error: %s\n", e.what());
        return 1;
    }
    return 0;
}
