# Simulator runs of the checks

import os
import shlex
import signal
import subprocess
import time


class SimulationError(Exception):
    pass


def simulate(template, files, top, plusargs, log_path, timeout, echo_prefix):
    """Run the simulator command, echo the bench's own lines, and return the exit code and log.

    The template comes from the make include of the tools and holds {files} (a file list),
    {top} and {plusargs}. A run past the timeout is killed with its process group.
    """
    if not template:
        raise SimulationError("no simulator command (give --simulator or set SIMULATOR)")
    for field in ("{files}", "{top}"):
        if field not in template:
            raise SimulationError(f"the simulator command has no {field}")
    command = template.format(files=shlex.quote(str(files)), top=top, plusargs=" ".join(plusargs))
    print(f"{echo_prefix}: simulating: {command}", flush=True)
    started = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, start_new_session=True)

        # Stop a run that hangs even while it prints nothing
        def expire(signum, frame):
            os.killpg(process.pid, signal.SIGKILL)
            raise SimulationError(f"the simulation ran past {timeout} s (log: {log_path})")

        previous = signal.signal(signal.SIGALRM, expire)
        signal.alarm(max(1, int(timeout)))
        try:
            for line in process.stdout:
                log.write(line)
                if line.startswith(top):
                    print(line, end="", flush=True)
            process.wait()
        finally:
            signal.alarm(0)
            signal.signal(signal.SIGALRM, previous)
    print(f"{echo_prefix}: the simulation took {time.time() - started:.1f} s", flush=True)
    with open(log_path) as log:
        return process.returncode, log.read()
