// Simulation loop of power_top that writes a SAIF over the window the testbench asks for

#include <cstdint>
#include <cstdio>
#include <memory>
#include <string>

#include "Vpower.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static bool start_requested = false;
static bool stop_requested = false;

extern "C" void activity_start() { start_requested = true; }
extern "C" void activity_stop() { stop_requested = true; }

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vpower> top{new Vpower{context.get(), ""}};

    const char* plusarg = context->commandArgsPlusMatch("saif=");
    const std::string path = *plusarg ? std::string{plusarg + 6} : std::string{"power.saif"};

    std::unique_ptr<VerilatedSaifC> saif;
    uint64_t origin = 0;
    bool closed = false;

    while (!context->gotFinish()) {
        top->eval();

        // The SAIF writer counts its duration from time 0, so we hand it time relative to
        // the window's start. Otherwise every rate would be diluted by the lock-in phase.
        if (start_requested && !saif && !closed) {
            saif.reset(new VerilatedSaifC);
            top->trace(saif.get(), 99);
            saif->open(path.c_str());
            origin = context->time();
        }
        if (saif) saif->dump(context->time() - origin);
        if (stop_requested && saif) {
            saif->close();
            saif.reset();
            closed = true;
            std::printf("SAIF %s: %llu ps from %llu ps\n", path.c_str(),
                        static_cast<unsigned long long>(context->time() - origin),
                        static_cast<unsigned long long>(origin));
        }

        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }

    top->final();
    if (saif) saif->close();
    if (!closed) std::printf("SAIF %s: window never closed\n", path.c_str());
    return closed ? 0 : 1;
}
