"""Credit-controlled static-priority arbitration, one decision per frame."""

CREDIT_RATE = 0x200
CREDIT_BURST = 0x220
PRIORITY = 0x240
ATOM_CREDIT = 256


class CcspArbiter:
    """Frames are the arbiter's two-cycle eligibility and pick pairs.

    The command generator is taken as always ready and refresh never pending,
    so the grant order is that of an idle channel. Only the per-client order
    that comes out of it is exact.
    """

    def __init__(self):
        self.rate = [32] * 8
        self.burst = [1024] * 8
        self.priority = list(range(8))
        self.credit = [0] * 8
        self.frame = 0
        self.last_grant = [None] * 8

    def apb_write(self, address, data):
        index = (address & 0x1F) >> 2
        if CREDIT_RATE <= address < CREDIT_RATE + 32:
            self.rate[index] = data & 0x1FF
        elif CREDIT_BURST <= address < CREDIT_BURST + 32:
            self.burst[index] = data & 0xFFFF
        elif PRIORITY <= address < PRIORITY + 32:
            self.priority[index] = data & 0x7

    def eligible(self, client):
        if self.credit[client] < 0:
            return False
        # a client popped in the previous frame shows its next run one cycle late
        return self.last_grant[client] != self.frame - 1

    def pick(self, offered):
        """Grant one run among the offered clients (client to head-run atoms)."""
        if all(self.credit[client] < 0 and self.rate[client] == 0
               for client in offered):
            raise RuntimeError("clients %s can never win: rate 0 and in debt"
                               % sorted(offered))

        while True:
            ready = [client for client in offered if self.eligible(client)]
            winner = None
            if ready:
                winner = min(ready, key=lambda client: (self.priority[client], client))
            self.update(winner, offered.get(winner, 0))
            if winner is not None:
                self.last_grant[winner] = self.frame - 1
                return winner

    def update(self, winner, count):
        for client in range(8):
            credit = min(self.credit[client] + self.rate[client], self.burst[client])
            if client == winner:
                credit -= ATOM_CREDIT * count
            self.credit[client] = credit
        self.frame += 1
