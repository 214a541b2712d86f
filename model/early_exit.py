# ----------------------------------------------------------------------------
# early_exit.py  Early exit of revision B
# ----------------------------------------------------------------------------

from model import schedule, xcor_model

MASK32 = 0xFFFFFFFF


def exits(code, enable, threshold):
    """Outcome of the comparison made when a hypothesis is recorded."""
    return bool(enable & 1) and code > (threshold & 0xFF)


def exit_hypothesis(comparisons):
    """First hypothesis whose comparison sets the stop, or None.

    comparisons holds (index, code, enable, threshold) in hypothesis order,
    with the settings in force in the cycle of each comparison.
    """
    for index, code, enable, threshold in comparisons:
        if exits(code, enable, threshold):
            return index
    return None


def search(grid_count, window, a_passes, abort_cycle=None, exit_index=None, **timing):
    """Sequencer and engine timing of one revision B search.

    The exiting hypothesis ends the search exactly as the last hypothesis of
    a grid does, so the remaining grid points are cut from the schedule. The
    stop flop is first seen in the cycle of search_done and holds from then
    on, when no pass is left to issue.
    """
    count = grid_count
    if exit_index is not None and exit_index + 1 < schedule.hypotheses(grid_count):
        count = exit_index + 1
    result = schedule.search(count, window, a_passes, abort_cycle, **timing)

    # An abort seen before the comparison leaves the hypothesis unrecorded
    exited = exit_index is not None and len(result["spans"]) > exit_index
    result["early_exit"] = exited
    result["stop_cycle"] = result["done_cycle"] if exited else None
    result["record_cycles"] = [load + length - 1 for load, length in result["spans"]]
    return result


def run_search(samples_a, samples_b, config, fft_width=16, spectra=None, abort_cycle=None,
               exit_settings=None):
    """Results of one revision B search.

    The settings come from config (exit_enable, exit_threshold), or from
    exit_settings, one (enable, threshold) pair per hypothesis as written
    before its comparison.
    """
    count = schedule.hypotheses(config["grid_count"] & 0x3F)
    if exit_settings is None:
        setting = (config.get("exit_enable", 0), config.get("exit_threshold", 0))
        exit_settings = [setting] * count

    # Codes in grid order up to the first that exits
    exit_index = None
    if any(enable & 1 for enable, _ in exit_settings[:count]):
        reference = spectra if spectra is not None else xcor_model.a_spectra(samples_a, fft_width)
        for index in range(count):
            enable, threshold = exit_settings[index]
            if not enable & 1:
                continue
            freq = (config["doppler_start"] + index * config["doppler_step"]) & MASK32
            rate = (config["rate_start"] + index * config["rate_step"]) & MASK32
            result = xcor_model.hypothesis(samples_b, reference, freq, rate,
                                           config["fraction"] & 0xFF, config["window"] & 0xFF,
                                           fft_width)
            if exits(result["code"], enable, threshold):
                exit_index = index
                break

    # The search is then the one of a grid that ends with that hypothesis
    shortened = dict(config)
    if exit_index is not None:
        shortened["grid_count"] = exit_index + 1
    result = xcor_model.run_search(samples_a, samples_b, shortened, fft_width, spectra, abort_cycle)
    result["early_exit"] = exit_index is not None and len(result["hypotheses"]) > exit_index
    return result
