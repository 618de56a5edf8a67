"""An OpenROAD timing session on a routed layout with its SPEF, through load_layout.tcl."""

import os
import subprocess
from pathlib import Path

from layout_figures import spef_faults


class SessionError(Exception):
    pass


def add_session_arguments(parser):
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--spef", required=True, help="parasitics of the routed layout")
    parser.add_argument("--flow-home", required=True)
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)


def work_folder(arguments, *inputs):
    """The work folder, made, once every input file is found."""
    for name in (arguments.def_file, arguments.spef) + inputs:
        if not Path(name).is_file():
            raise SessionError("no file %s" % name)
    work = Path(arguments.out).resolve()
    work.mkdir(parents=True, exist_ok=True)
    return work


def run_openroad(command, environment, log, timeout):
    """Exit code of an OpenROAD run, with its output in the log."""
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except subprocess.TimeoutExpired:
        raise SessionError("OpenROAD ran past %d s (log %s)" % (timeout, log))
    return result.returncode


def timing_session(arguments, script, corner, sdc, out, log, **settings):
    """Output lines of the script, which ends them with 'done' and reports faults as 'error' lines."""
    if out.exists():
        out.unlink()
    environment = dict(os.environ, FLOW_HOME=arguments.flow_home, LAYOUT_CORNER=corner,
                       LAYOUT_DEF=str(Path(arguments.def_file).resolve()), LAYOUT_SDC=str(Path(sdc).resolve()),
                       LAYOUT_PARASITICS="spef", LAYOUT_SPEF=str(Path(arguments.spef).resolve()),
                       LAYOUT_WORK=str(out.parent), LAYOUT_OUT=str(out), **settings)
    command = ["openroad", "-exit", "-no_init", "-threads", str(arguments.threads), str(script)]
    returncode = run_openroad(command, environment, log, arguments.timeout)
    lines = out.read_text().splitlines() if out.exists() else []
    errors = [line[6:] for line in lines if line.startswith("error ")]
    if errors:
        raise SessionError("; ".join(errors))
    if returncode != 0 or "done" not in lines:
        raise SessionError("OpenROAD ended with exit %d (log %s)" % (returncode, log))
    faults = spef_faults(log)
    if faults:
        raise SessionError("%d parasitics not read, first: %s" % (len(faults), faults[0]))
    return lines
