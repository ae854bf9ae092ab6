#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>

#include "Vplumbline_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static const char* plusarg(int argc, char** argv, const char* name) {
  const size_t length = strlen(name);
  for (int index = 1; index < argc; index++) {
    const char* word = argv[index];
    if (word[0] == '+' && strncmp(word + 1, name, length) == 0 && word[1 + length] == '=') {
      return word + length + 2;
    }
  }
  return nullptr;
}

int main(int argc, char** argv) {
  const char* from_ns = plusarg(argc, argv, "saif_from_ns");
  const char* to_ns = plusarg(argc, argv, "saif_to_ns");
  const char* prefix = plusarg(argc, argv, "saif_prefix");
  if (!from_ns || !to_ns || !prefix) {
    fprintf(stderr, "usage: %s +saif_from_ns=T +saif_to_ns=T +saif_prefix=PATH [bench plusargs]\n", argv[0]);
    return 2;
  }

  const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  const std::unique_ptr<Vplumbline_tb> top{new Vplumbline_tb{context.get(), "TOP"}};

  const double steps_per_ns = std::pow(10.0, -9 - context->timeprecision());
  const uint64_t from_time = std::llround(std::atof(from_ns) * steps_per_ns);
  const uint64_t to_time = std::llround(std::atof(to_ns) * steps_per_ns);
  if (to_time <= from_time) {
    fprintf(stderr, "the window from %s ns to %s ns is empty\n", from_ns, to_ns);
    return 2;
  }

  // Both files open at the window's start and the first closes at once. A
  // first dump counts every high bit as a toggle, and the difference of the
  // two files cancels it.
  VerilatedSaifC before;
  VerilatedSaifC until;
  bool started = false;
  while (!context->gotFinish()) {
    top->eval();
    const uint64_t now = context->time();
    if (!started && now >= from_time) {
      top->trace(&before, 99);
      top->trace(&until, 99);
      before.open((std::string(prefix) + ".before.saif").c_str());
      until.open((std::string(prefix) + ".until.saif").c_str());
      before.dump(now);
      before.close();
      started = true;
    }
    if (until.isOpen()) {
      until.dump(now);
      if (now >= to_time) {
        until.close();
      }
    }
    if (!top->eventsPending()) {
      break;
    }
    context->time(top->nextTimeSlot());
  }
  top->final();

  if (!started || until.isOpen()) {
    fprintf(stderr, "the run ended at %llu before the window closed\n",
            static_cast<unsigned long long>(context->time()));
    return 1;
  }
  return 0;
}
