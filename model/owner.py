# ----------------------------------------------------------------------------
# owner.py  Burst store owner and capture framing, per core cycle
# ----------------------------------------------------------------------------

EMPTY     = 0
CAPTURING = 1
SAMPLES   = 2
SPECTRA   = 3

NO_WORD     = 0
SAMPLE_WORD = 1
START_WORD  = 2

BURST_SAMPLES = 2048

FLAGS = ("captured", "overrun", "capture_lost", "start_rejected", "accepted")


class OwnerModel:
    """Owner state of the core domain.

    step() takes the events of one core cycle and returns the owner of the
    next cycle with the flags of this one. Requests are judged on the owner
    and BUSY of the cycle that they arrive in. Cycles without an event may be
    skipped, but never one in which BUSY changes.
    """

    def __init__(self):
        self.owner = EMPTY
        self.taken = 0
        self.busy = False
        self.aborted = False

    def burst_dropped(self, owner, busy, accepted):
        return busy or accepted or owner == SAMPLES

    def step(self, word=NO_WORD, start=False, release=False, abort=False,
             busy=False, spectra=False, smp_reset=False):
        owner = self.owner
        falling = self.busy and not busy
        aborted = self.aborted
        flags = dict.fromkeys(FLAGS, False)

        # Search start, and START with ABORT during a search is only an abort
        if start and not (abort and busy):
            if not busy and owner in (SAMPLES, SPECTRA):
                flags["accepted"] = True
            else:
                flags["start_rejected"] = True
        if flags["accepted"]:
            self.aborted = False
        if abort and busy:
            self.aborted = True
        released = release and not start and not busy and owner in (SAMPLES, SPECTRA)

        new = owner

        # Sample reset seen by the core ends a capture, and its words are lost
        if smp_reset:
            if owner == CAPTURING:
                flags["capture_lost"] = True
                new = EMPTY
            word = NO_WORD

        # Release
        if released:
            new = EMPTY

        # Burst framing
        if word == START_WORD:
            if self.burst_dropped(owner, busy, flags["accepted"]):
                flags["overrun"] = True
            else:
                new = CAPTURING
                self.taken = 1
        elif word == SAMPLE_WORD and owner == CAPTURING:
            self.taken += 1
            if self.taken == BURST_SAMPLES:
                flags["captured"] = True
                new = SAMPLES

        # End of the A pass of block 3
        if spectra:
            new = SPECTRA

        # An abort before the A spectra were complete leaves a mixed store
        if falling and owner == SAMPLES and aborted:
            new = EMPTY

        self.owner = new
        self.busy = busy
        return new, flags
