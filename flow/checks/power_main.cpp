// Gate-level bench run with activity up to one edge of the bench's window

#include "Vpower.h"
#include "verilated.h"
#include "verilated_syms.h"
#include "verilated_saif_c.h"

#include <cstdio>
#include <cstring>
#include <memory>
#include <string>

// Return the value of a +name=value argument, or an empty string
static std::string plus_argument(VerilatedContext* context, const char* name) {
    const std::string prefix = std::string(name) + "=";
    const char* match = context->commandArgsPlusMatch(prefix.c_str());
    if (std::strlen(match) <= prefix.size() + 1) return "";
    return std::string(match + prefix.size() + 1);
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);

    // Read the activity file and the window edge at which it ends
    const std::string file = plus_argument(context.get(), "power_saif");
    const std::string edge = plus_argument(context.get(), "power_until");
    if (file.empty() || (edge != "start" && edge != "end")) {
        std::fprintf(stderr, "power: usage +power_saif=FILE +power_until=start|end\n");
        return 2;
    }

    // Record from time zero. A window's activity is the difference of two such files, because a file that
    // opens late counts every bit that is high at its start as one transition, over a duration counted from zero.
    const std::unique_ptr<Vpower> top{new Vpower{context.get(), "TOP"}};
    VerilatedSaifC activity;
    top->trace(&activity, 99);
    activity.open(file.c_str());

    // Find the bench's window flag, which the configuration file makes public
    const VerilatedScope* bench = context->scopeFind("TOP.navelwort_slice_tb");
    if (!bench) bench = context->scopeFind("navelwort_slice_tb");
    const VerilatedVar* flag = bench ? bench->varFind("window_open") : nullptr;
    if (!flag || flag->vltype() != VLVT_UINT8) {
        std::fprintf(stderr, "power: no public bit navelwort_slice_tb.window_open in the model\n");
        return 2;
    }
    const CData* window_flag = static_cast<const CData*>(flag->datap());

    bool recording = true;
    bool window_seen = false;
    uint64_t window_start = 0;
    while (!context->gotFinish()) {
        top->eval();

        // Dump this time step, then close the file at the chosen edge of the window
        if (recording) {
            const bool window_open = *window_flag & 1;
            activity.dump(context->time());
            if (window_open && !window_seen) {
                window_seen = true;
                window_start = context->time();
                if (edge == "start") {
                    activity.close();
                    std::printf("POWER window_start_ps %llu\n", (unsigned long long)window_start);
                    std::fflush(stdout);
                    return 0;
                }
            }
            if (!window_open && window_seen) {
                activity.close();
                recording = false;
                std::printf("POWER window_start_ps %llu\n", (unsigned long long)window_start);
                std::printf("POWER window_end_ps %llu\n", (unsigned long long)context->time());
                std::fflush(stdout);
            }
        }

        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();

    // Close a file whose window never ended, so that the caller finds no end figure
    if (recording) {
        activity.close();
        std::printf("POWER window %s\n", window_seen ? "never closed" : "never opened");
    }
    return 0;
}
