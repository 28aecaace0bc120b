#pragma once

#include "model.h"
#include "sim.h"

#include <string>
#include <vector>

enum FaultModel { SA0 = 0, SA1 = 1, STR = 2, STF = 3 };
enum FaultClass { OPEN = 0, DS, DI, PD, AU, UD, ND, BD };
enum Cause {
    NO_CAUSE = 0,
    TIED,
    UNUSED,
    BLOCKED,
    REDUNDANT,
    ABORTED,
    NOT_MODELLED,
    MACRO_READ,
    X_INPUT,
    SCAN_PATH,
    CLOCK_TREE,
    PORT_IN,
    PORT_OUT
};

const char *class_name(int cls);
const char *cause_name(int cause);
const char *model_name(int model);

struct Fault {
    int instance;
    int pin;
    int model;
    int cls = OPEN;
    int cause = NO_CAUSE;
    int pattern = -1;
    int clock = NO_CLOCK;
    int observer = -1;  // flop index
    int rep = -1;
    int possible_pattern = -1;  // first PD pattern
};

struct FaultList {
    std::vector<Fault> faults;
    // per collapsed class: member fault ids, representative first
    std::vector<std::vector<int>> groups;
    std::vector<int> group_of;
};

void build_faults(const Model &model, FaultList &list);
void classify_faults(const Model &model, FaultList &list, std::vector<std::string> &log);
SimFault sim_fault(const Model &model, const Fault &fault);
// A group is open while any member has no class
bool group_open(const FaultList &list, int group);
void credit_group(FaultList &list, int group, int cls, int cause, int pattern, int clock, int observer);
