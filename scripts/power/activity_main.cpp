// Netlist testbench run that writes the design's activity as SAIF
//
// Dumping starts at the first clock edge on which the block accepts an RE, so
// the configuration at the start of a run does not dilute its power.
// +saif_skip=N moves the start N clk cycles later, and +saif_cycles=N ends the
// dump after N cycles while the run goes on to its end untraced.

#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_saif_c.h"
#include "verilated_syms.h"
#include "Vchest_tb.h"

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<Vchest_tb>(context.get(), "TOP");

    const char* file = context->commandArgsPlusMatch("saif=");
    std::string path = file[0] ? std::string(file).substr(6) : std::string();
    if (path.empty()) {
        VL_PRINTF("ERROR activity_main: no +saif=FILE given\n");
        return 2;
    }

    // Each match is copied at once, since the next one reuses its buffer.
    const std::string skip_text = context->commandArgsPlusMatch("saif_skip=");
    const std::string cycles_text = context->commandArgsPlusMatch("saif_cycles=");
    const long skip = skip_text.empty() ? 0 : std::stol(skip_text.substr(11));
    const long cycles = cycles_text.empty() ? 0 : std::stol(cycles_text.substr(13));
    if (skip < 0 || cycles < 0) {
        VL_PRINTF("ERROR activity_main: +saif_skip and +saif_cycles must not be negative\n");
        return 2;
    }

    auto trace = std::make_unique<VerilatedSaifC>();
    top->trace(trace.get(), 99);
    bool started = false;
    bool dumping = false;
    bool dumped = false;
    bool clock_before = false;
    long edges = 0;

    // bench signals, public by scripts/power/public.vlt
    const VerilatedScope* bench = context->scopeFind("TOP.chest_tb");
    if (!bench) {
        VL_PRINTF("ERROR activity_main: no scope TOP.chest_tb\n");
        return 2;
    }
    const CData* signals[3];
    const char* names[3] = {"clk", "re_valid", "re_ready"};
    for (int index = 0; index < 3; index++) {
        const VerilatedVar* variable = bench->varFind(names[index]);
        if (!variable) {
            VL_PRINTF("ERROR activity_main: no public signal %s in chest_tb\n", names[index]);
            return 2;
        }
        signals[index] = static_cast<const CData*>(variable->datap());
    }

    while (!context->gotFinish()) {
        top->eval();
        bool clock = *signals[0];
        bool rising = clock && !clock_before;
        clock_before = clock;
        if (!started && rising && *signals[1] && *signals[2]) {
            started = true;
        }
        if (started && rising) {
            edges++;
        }
        if (started && !dumped && !dumping && edges > skip) {
            trace->open(path.c_str());
            dumping = true;
            VL_PRINTF("activity from %lu ps\n", static_cast<unsigned long>(context->time()));
        }
        if (dumping) {
            trace->dump(context->time());
            if (cycles > 0 && rising && edges > skip + cycles) {
                trace->close();
                dumping = false;
                dumped = true;
                VL_PRINTF("activity to %lu ps, %ld cycles\n", static_cast<unsigned long>(context->time()), cycles);
            }
        }
        if (!top->eventsPending()) {
            break;
        }
        context->time(top->nextTimeSlot());
    }

    top->final();
    if (dumping) {
        trace->close();
    } else if (!dumped) {
        VL_PRINTF("ERROR activity_main: the run ended before its activity window began\n");
        return 2;
    }
    return 0;
}
