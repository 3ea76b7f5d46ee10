#include <cstdint>
#include <cstdlib>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_vcd_c.h"

// the model's class comes from -DBENCH_MODEL=V<top>
#define QUOTED(text) #text
#define HEADER(name) QUOTED(name.h)
#include HEADER(BENCH_MODEL)

// Runs the bench and dumps its nets from +dump_from_ps to +dump_to_ps only.
// Verilator ignores $dumpoff and $dumpon, so the dump is opened and closed here.
static uint64_t plusarg_time(VerilatedContext* context, const char* name, uint64_t fallback) {
    const std::string prefix = std::string{name} + "=";
    const std::string match = context->commandArgsPlusMatch(prefix.c_str());
    if (match.empty()) return fallback;
    return std::strtoull(match.c_str() + prefix.size() + 1, nullptr, 10);
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->traceEverOn(true);
    context->commandArgs(argc, argv);
    const std::unique_ptr<BENCH_MODEL> bench{new BENCH_MODEL{context.get(), ""}};

    const std::string path_match = context->commandArgsPlusMatch("dump=");
    const std::string path = path_match.empty() ? "" : path_match.substr(6);
    const uint64_t from = plusarg_time(context.get(), "dump_from_ps", UINT64_MAX);
    const uint64_t to = plusarg_time(context.get(), "dump_to_ps", UINT64_MAX);
    std::unique_ptr<VerilatedVcdC> dump;
    bool dumped = false;

    while (!context->gotFinish()) {
        bench->eval();
        if (dump) dump->dump(context->time());
        if (!bench->eventsPending()) break;
        const uint64_t next = bench->nextTimeSlot();
        if (dump && next > to) {
            dump->close();
            dump.reset();
        }
        if (!dump && !dumped && !path.empty() && next >= from) {
            dump.reset(new VerilatedVcdC);
            bench->trace(dump.get(), 99);
            dump->open(path.c_str());
            dumped = true;
        }
        context->time(next);
    }
    if (dump) dump->close();

    bench->final();
    context->statsPrintSummary();
    return context->gotFinish() ? 0 : 1;
}
