// ===========================================================================
// power_estimate_main.cpp : netlist bench driver with a windowed SAIF
// ===========================================================================

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include <verilated.h>
#include <verilated_saif_c.h>

#include "Vhymettus_cbf_tb.h"

// ---------------------------------------------------------------------------
// Plus arguments
// ---------------------------------------------------------------------------

static bool plusarg(VerilatedContext* context, const std::string& name, std::string& value) {
  const std::string prefix = "+" + name + "=";
  const std::string match  = context->commandArgsPlusMatch(prefix.c_str() + 1);
  if (match.compare(0, prefix.size(), prefix) != 0) return false;
  value = match.substr(prefix.size());
  return !value.empty();
}

static uint64_t plusarg_ns(VerilatedContext* context, const std::string& name) {
  std::string text;
  if (!plusarg(context, name, text) || text.find_first_not_of("0123456789") != std::string::npos) {
    std::printf("FAIL power-estimate: +%s=N (whole ns) is missing or malformed\n", name.c_str());
    std::exit(1);
  }
  return std::stoull(text);
}

// ---------------------------------------------------------------------------
// Simulation
// ---------------------------------------------------------------------------

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);

  // An empty model name puts the bench at the top of the trace hierarchy
  auto bench = std::make_unique<Vhymettus_cbf_tb>(context.get(), "");

  // Window in simulation time units, from whole ns
  std::string saif_file;
  const bool window = plusarg(context.get(), "saif_file", saif_file);
  uint64_t from         = 0;
  uint64_t to           = 0;
  uint64_t units_per_ns = 1;
  if (window) {
    for (int exponent = context->timeprecision(); exponent < -9; exponent++) units_per_ns *= 10;
    from = plusarg_ns(context.get(), "saif_from_ns") * units_per_ns;
    to   = plusarg_ns(context.get(), "saif_to_ns") * units_per_ns;
    if (to <= from) {
      std::printf("FAIL power-estimate: the window ends before it starts\n");
      return 1;
    }
  }

  auto saif = std::make_unique<VerilatedSaifC>();
  if (window) bench->trace(saif.get(), 99);

  // Trace times count from the window's start, because the SAIF writer
  // takes the last dump time as DURATION and the time before the first dump
  // as low time. Values held across either edge are dumped at the edge.
  // The writer also counts one toggle on every bit that is high when the
  // file opens, which is at most one toggle a bit over the window.
  bool opened = false;
  bool closed = false;
  while (!context->gotFinish()) {
    bench->eval();
    if (opened && !closed) saif->dump(context->time() - from);
    if (!bench->eventsPending()) break;
    const uint64_t next = bench->nextTimeSlot();

    if (window && !opened && next >= from) {
      saif->open(saif_file.c_str());
      opened = true;
      if (next > from) saif->dump(0);
      std::printf("power-estimate: SAIF opened at %llu ns\n",
                  static_cast<unsigned long long>(from / units_per_ns));
    }

    if (opened && !closed && next >= to) {
      saif->dump(to - from);
      saif->close();
      closed = true;
      std::printf("power-estimate: SAIF closed at %llu ns\n",
                  static_cast<unsigned long long>(to / units_per_ns));
    }

    context->time(next);
  }
  bench->final();

  // Outcome
  if (!context->gotFinish()) {
    std::printf("FAIL power-estimate: the bench stopped without $finish\n");
    return 1;
  }
  if (window && !closed) {
    std::printf("FAIL power-estimate: the run ended before the window closed\n");
    return 1;
  }
  return 0;
}
