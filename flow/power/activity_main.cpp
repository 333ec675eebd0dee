#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <sstream>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static std::string plusarg(const std::string& name) {
    const std::string match = Verilated::commandArgsPlusMatch((name + "=").c_str());
    return match.empty() ? match : match.substr(name.size() + 2);
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vbench> bench{new Vbench{context.get(), ""}};

    const std::string file = plusarg("saif");
    if (file.empty()) {
        std::fprintf(stderr, "activity: no +saif=FILE given\n");
        return 2;
    }

    // SAIF SCOPES
    // Only the nets of the named scopes are counted, one level deep, which
    // leaves out the ports inside each cell model.
    VerilatedSaifC saif;
    bench->trace(&saif, 99);
    std::stringstream scopes{plusarg("scopes")};
    for (std::string scope; std::getline(scopes, scope, ',');) saif.dumpvars(1, scope);
    saif.open(file.c_str());

    // The counts stop at +until_ns, before any event at that time, so two runs
    // of the same seed that stop at two times differ by exactly the events in
    // between.
    const double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());
    const std::string until_text = plusarg("until_ns");
    const uint64_t until = until_text.empty() ? UINT64_MAX : static_cast<uint64_t>(std::atof(until_text.c_str()) * ticks_per_ns + 0.5);

    bool cut = false;
    while (!context->gotFinish()) {
        bench->eval();
        saif.dump(context->time());
        if (!bench->eventsPending()) break;
        const uint64_t next = bench->nextTimeSlot();
        if (next >= until) {
            cut = true;
            break;
        }
        context->time(next);
    }

    const uint64_t end = cut ? until : context->time();
    if (cut) saif.dump(end);
    saif.close();
    bench->final();
    std::printf("ACTIVITY %s end_ns %.3f %s\n", file.c_str(), end / ticks_per_ns, cut ? "cut" : "finished");
    return 0;
}
